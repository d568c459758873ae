// Sweep-buffer read to grid write latency probes
package latency_pkg;

  longint      read_cycle [logic [63:0]];
  logic [127:0] feature_word [string];
  int          worst [4] = '{0, 0, 0, 0};
  int          count [4] = '{0, 0, 0, 0};
  bit          reported = 0;

endpackage

// Record the edge at which the feature buffer samples each scatter read,
// keyed by the features that the read returns
module feature_read_probe (
  input logic         clk,
  input logic         ce,
  input logic         we,
  input logic [7:0]   addr,
  input logic [127:0] wdata
);

  always @(posedge clk) begin
    string key;
    key = $sformatf("%m:%0d", addr);
    if (ce && we) begin
      latency_pkg::feature_word[key] = wdata;
    end else if (ce && latency_pkg::feature_word.exists(key)) begin
      latency_pkg::read_cycle[latency_pkg::feature_word[key][63:0]] = struma_bev_tb.cycle;
      latency_pkg::read_cycle[latency_pkg::feature_word[key][127:64]] = struma_bev_tb.cycle;
    end
  end

endmodule

// Count from that edge to the edge at which a bank samples the write
module bank_write_probe (
  input logic        clk,
  input logic        wen,
  input logic [63:0] wdata
);

  always @(posedge clk) begin
    int phase;
    int latency;
    phase = struma_bev_tb.latency_phase;
    // The bench advances its cycle count with a nonblocking assignment, so
    // both probes read the count from before their own edge.
    if (wen && wdata != '0 && latency_pkg::read_cycle.exists(wdata) && phase >= 1 && phase <= 3) begin
      latency = int'(struma_bev_tb.cycle - latency_pkg::read_cycle[wdata]);
      latency_pkg::read_cycle.delete(wdata);
      latency_pkg::count[phase]++;
      if (latency > latency_pkg::worst[phase]) latency_pkg::worst[phase] = latency;
    end
  end

  // Report once, from the first probe to finish
  final begin
    if (!latency_pkg::reported) begin
      latency_pkg::reported = 1;
      $display("LATENCY conflict_free %0d cycles over %0d updates",
               latency_pkg::worst[1], latency_pkg::count[1]);
      $display("LATENCY one_read_one_bank %0d cycles over %0d updates",
               latency_pkg::worst[2], latency_pkg::count[2]);
      $display("LATENCY full_tile_one_bank %0d cycles over %0d updates",
               latency_pkg::worst[3], latency_pkg::count[3]);
    end
  end

endmodule

bind fakeram_256x128 feature_read_probe feature_probe (.clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in), .wdata(wd_in));
bind fakeregfile_128x64 bank_write_probe write_probe (.clk(wclk), .wen(wen_in), .wdata(wdata_in));
