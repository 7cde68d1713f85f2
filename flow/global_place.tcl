source flow/common.tcl
load_design $build_dir/3_pdn.odb

# GLOBAL PLACEMENT
# Ports and macros are fixed. Timing-driven placement weights the nets of the worst paths with scan still open.
global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven \
  -routability_driven \
  -skip_io

# PORT REGISTERS
# The chain registers move to the edge beside their pins: chain_out launches from the early clock branch at the
# east edge, and chain_in must be caught within 30 um of its pin. The cells between register and pin move too.
proc chain_to_register {port} {
  set term [[ord::get_db_block] findBTerm $port]
  set net [$term getNet]
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} {
      return $cells
    }
    lappend cells $next
    if {[[$next getMaster] isSequential]} {
      return $cells
    }
    set net ""
    foreach iterm [$next getITerms] {
      if {[$term getIoType] eq "OUTPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return $cells
    }
  }
  return $cells
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match chain_out_* $name] && ![string match chain_in_* $name]} {
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  foreach inst [chain_to_register $name] {
    set width [[$inst getMaster] getWidth]
    if {[string match chain_out_* $name]} {
      set x [expr {[$core xMax] - $::env(PORT_REGISTER_INSET) * [$block getDbUnitsPerMicron] - $width}]
    } else {
      set x [expr {[$core xMin] + $::env(PORT_REGISTER_INSET) * [$block getDbUnitsPerMicron]}]
    }
    $inst setLocation [expr {int($x)}] $y
    incr moved
  }
}
puts "PLACE_REPORT port registers: $moved cells moved beside the chain pins"

estimate_parasitics -placement
report_stage global
write_db $build_dir/4_1_global.odb
