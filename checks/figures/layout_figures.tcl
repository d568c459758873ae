# Layout figures of one level

set result [open $::env(FIGURES_RESULT) w]

proc record {args} {
  global result
  puts $result [join $args " "]
  flush $result
}

proc stop {message} {
  record error $message
  puts "layout_figures: $message"
  exit 1
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Read the kit, the macros and, for the top, the partitions' abstracts
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(FIGURES_BLOCK_LEFS) {
  if {![file exists $lef]} {
    stop "missing input: $lef"
  }
  read_lef $lef
}
if {![file exists $::env(FIGURES_DEF)]} {
  stop "missing input: $::env(FIGURES_DEF)"
}
read_def $::env(FIGURES_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(FIGURES_DEF)"
}

# Die and core
set die [$block getDieArea]
record die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]
set core [$block getCoreArea]
record core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]

# Masters by count, with their area and class
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  record master $name $count [expr {[um [$master getWidth]] * [um [$master getHeight]]}] [$master getType]
}

# Blocks and macros with their outlines
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    record block [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }
}

# Instances named like hold repair buffers
set pattern $::env(FIGURES_HOLD_PATTERN)
foreach inst [$block getInsts] {
  set name [$inst getName]
  set leaf [lindex [split $name "/"] end]
  if {[regexp -- $pattern $leaf]} {
    set master [$inst getMaster]
    record hold_buffer $name [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

record done
