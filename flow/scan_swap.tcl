# Scan flop swap

source [file join [file dirname [info script]] kit.tcl]
load_stage 2_power

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the flops that a net reaches through buffers and inverters
proc flops_fed_by {net} {
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

# Find the reset synchronizers: flops named reset_sync, and at the top the two
# stages behind each asynchronous reset port
set synchronizers [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $synchronizers [$inst getName]]} {
    dict set synchronizers [$inst getName] 1
  }
}
if {$level eq "struma_bev"} {
  foreach port {rst_n axil_rst_n} {
    foreach first [flops_fed_by [[$block findBTerm $port] getNet]] {
      dict set synchronizers [$first getName] 1
      foreach second [flops_fed_by [[$first findITerm QN] getNet]] {
        dict set synchronizers [$second getName] 1
      }
    }
  }
}

# Swap each flop for its scan twin and tie its enable to scan_en. The reset
# synchronizers keep their flops, because they stay off every chain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $synchronizers [$inst getName]]} {
    incr kept
    continue
  }
  if {[string match ICG* $name] || [string match SDF* $name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    error "[$inst getName]: $name has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  # Rebuild the flop on its twin, which has two pins more than swapMaster allows
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept reset synchronizer flops kept"

# Join the new flops' supply pins
global_connect

save_stage 3_scan_swap
