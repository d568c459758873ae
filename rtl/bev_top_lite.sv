// AXI4-Lite registers
module bev_top_lite (
  input  logic         axil_clk,
  input  logic         reset_n,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic [271:0] committed_coef,

  input  logic         core_reset_n,
  input  logic [3:0]   status,
  input  logic [31:0]  sets,
  input  logic [31:0]  malformed,
  input  logic [127:0] dropped,
  input  logic [31:0]  conflicts,
  input  logic [31:0]  tiles
);

  localparam logic [15:0] COS_RESET = 16'h4000;

  logic         address_held;
  logic         data_held;
  logic [7:0]   held_address;
  logic [31:0]  held_data;
  logic [3:0]   held_strobe;
  logic         bvalid_q;
  logic         rvalid_q;
  logic         address_take;
  logic         data_take;
  logic         write_take;
  logic         read_take;
  logic [7:0]   write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;

  logic [15:0]  staging_cos [4];
  logic [15:0]  staging_sin [4];
  logic [17:0]  staging_tx [4];
  logic [17:0]  staging_ty [4];
  logic [271:0] committed;
  logic [271:0] committed_reset;

  logic         write_staging;
  logic [1:0]   write_sweep;
  logic [1:0]   write_field;
  logic         commit;

  logic [31:0]  staging_word [16];
  logic [31:0]  core_word;
  logic [31:0]  read_word;
  logic [5:0]   core_index;

  // Hold the write address and data until both have arrived
  assign s_axil_awready = !address_held & !bvalid_q & reset_n;
  assign s_axil_wready = !data_held & !bvalid_q & reset_n;
  assign address_take = s_axil_awvalid & s_axil_awready;
  assign data_take = s_axil_wvalid & s_axil_wready;
  assign write_take = (address_held | address_take) & (data_held | data_take);

  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      address_held <= (address_held | address_take) & !write_take;
      data_held <= (data_held | data_take) & !write_take;
      if (write_take) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (address_take) begin
      held_address <= s_axil_awaddr;
    end
    if (data_take) begin
      held_data <= s_axil_wdata;
      held_strobe <= s_axil_wstrb;
    end
  end

  assign write_address = address_held ? held_address : s_axil_awaddr;
  assign write_data = data_held ? held_data : s_axil_wdata;
  assign write_strobe = data_held ? held_strobe : s_axil_wstrb;

  assign s_axil_bvalid = bvalid_q & reset_n;
  assign s_axil_bresp = 2'b00;

  // Decode the write address
  assign write_staging = write_take & (write_address[7:6] == 2'b00) & (write_address[1:0] == 2'b00);
  assign write_sweep = write_address[5:4];
  assign write_field = write_address[3:2];
  assign commit = write_take & (write_address == 8'h40) & write_strobe[0] & write_data[0];

  // Write the staging registers by byte
  for (genvar sweep = 0; sweep < 4; sweep++) begin : g_staging
    logic selected;

    assign selected = write_staging & (write_sweep == sweep);

    always_ff @(posedge axil_clk) begin
      if (!reset_n) begin
        staging_cos[sweep] <= COS_RESET;
        staging_sin[sweep] <= 16'd0;
        staging_tx[sweep] <= 18'd0;
        staging_ty[sweep] <= 18'd0;
      end else if (selected) begin
        for (int byte_index = 0; byte_index < 2; byte_index++) begin
          if (write_strobe[byte_index]) begin
            case (write_field)
              2'd0: staging_cos[sweep][8*byte_index +: 8] <= write_data[8*byte_index +: 8];
              2'd1: staging_sin[sweep][8*byte_index +: 8] <= write_data[8*byte_index +: 8];
              2'd2: staging_tx[sweep][8*byte_index +: 8] <= write_data[8*byte_index +: 8];
              default: staging_ty[sweep][8*byte_index +: 8] <= write_data[8*byte_index +: 8];
            endcase
          end
        end
        if (write_strobe[2]) begin
          if (write_field == 2'd2) begin
            staging_tx[sweep][17:16] <= write_data[17:16];
          end
          if (write_field == 2'd3) begin
            staging_ty[sweep][17:16] <= write_data[17:16];
          end
        end
      end
    end

    assign staging_word[4*sweep] = {16'd0, staging_cos[sweep]};
    assign staging_word[4*sweep+1] = {16'd0, staging_sin[sweep]};
    assign staging_word[4*sweep+2] = {14'd0, staging_tx[sweep]};
    assign staging_word[4*sweep+3] = {14'd0, staging_ty[sweep]};

    assign committed_reset[68*sweep +: 68] = {18'd0, 18'd0, 16'd0, COS_RESET};
  end

  // Move the whole staging set on COMMIT
  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      committed <= committed_reset;
    end else if (commit) begin
      for (int sweep = 0; sweep < 4; sweep++) begin
        committed[68*sweep +: 68] <= {staging_ty[sweep], staging_tx[sweep], staging_sin[sweep], staging_cos[sweep]};
      end
    end
  end

  // Offer the reset values for the whole time the lite domain is in reset
  assign committed_coef = reset_n ? committed : committed_reset;

  // Take one read at a time
  assign s_axil_arready = !rvalid_q & reset_n;
  assign read_take = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      rvalid_q <= 1'b0;
    end else if (read_take) begin
      rvalid_q <= 1'b1;
    end else if (s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  assign s_axil_rvalid = rvalid_q & reset_n;
  assign s_axil_rresp = 2'b00;

  // Select the core-domain register, zero while the core is in reset
  assign core_index = s_axil_araddr[7:2];

  always_comb begin
    case (core_index)
      6'h11: core_word = {28'd0, status};
      6'h12: core_word = sets;
      6'h13: core_word = malformed;
      6'h14: core_word = dropped[31:0];
      6'h15: core_word = dropped[63:32];
      6'h16: core_word = dropped[95:64];
      6'h17: core_word = dropped[127:96];
      6'h18: core_word = conflicts;
      6'h19: core_word = tiles;
      default: core_word = 32'd0;
    endcase
  end

  always_comb begin
    if (s_axil_araddr[1:0] != 2'b00) begin
      read_word = 32'd0;
    end else if (s_axil_araddr[7:6] == 2'b00) begin
      read_word = staging_word[s_axil_araddr[5:2]];
    end else if (core_reset_n) begin
      read_word = core_word;
    end else begin
      read_word = 32'd0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_take) begin
      s_axil_rdata <= read_word;
    end
  end

endmodule
