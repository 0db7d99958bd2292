# rst_core_n closes the clamps without a clock edge, and its paths through them to the pattern-block
# ports must meet the bound on every path from rst_core_n less the ports' 550 ps budget. Those gates
# get a buffer and net of their own at the port, apart from the synchronizers and the lane clock
# gates, and that net is repaired on its own with the wire of the layers that the router gives long
# nets. The platform's signal estimate has the resistance of M2 and M3, with which repair put a
# repeater every 31 um along the strip.
set block [ord::get_db_block]

# the port's input buffer and the net after it
set port_net [[$block findBTerm rst_core_n] getNet]
set input_buffers [lmap iterm [$port_net getITerms] { $iterm getInst }]
if {[llength $input_buffers] != 1} {
  error "rst_core_n drives [llength $input_buffers] cells, not one input buffer"
}
set input_buffer [lindex $input_buffers 0]
set reset_net [[$input_buffer findITerm Y] getNet]

# whether a cell's output reaches a clamp's enable pin within a few cells
proc reaches_clamp {inst depth} {
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set cell [$load getInst]
      if {[string match {*u_clamp.g_bit*} [$cell getName]] && [[$load getMTerm] getName] eq "B"} {
        return 1
      }
      if {[reaches_clamp $cell [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set clamp_gates {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[reaches_clamp [$iterm getInst] 6]} {
    lappend clamp_gates $iterm
  }
}
if {[llength $clamp_gates] < 8} {
  error "rst_core_n reaches [llength $clamp_gates] clamp gates, fewer than the eight lanes"
}

# the clamp gates' own buffer, beside the input buffer. Its net is kept from the general repairs and
# repaired on its own (flow/top_clamp_reset_repair.tcl).
set clamp_reset_net [odb::dbNet_create $block clamp_reset]
set clamp_reset_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLAMP_RESET_BUFFER)] clamp_reset_buffer]
[$clamp_reset_buffer findITerm A] connect $port_net
[$clamp_reset_buffer findITerm Y] connect $clamp_reset_net
lassign [$input_buffer getLocation] x y
$clamp_reset_buffer setLocation $x $y
$clamp_reset_buffer setPlacementStatus PLACED
foreach iterm $clamp_gates {
  $iterm disconnect
  $iterm connect $clamp_reset_net
}
$clamp_reset_net setDoNotTouch 1
puts "clamp reset: [llength $clamp_gates] clamp gates on their own rst_core_n buffer"

