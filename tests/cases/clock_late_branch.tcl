# Bad case for the clock check: the finished layout with the clock buffers behind one root
# gate (the decoder's, finer gates included) swapped from the lowest to the regular
# threshold. The cells keep their footprint and wires, and the branch comes out well behind
# the rest of the tree.
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set gate [$block findInst u_control.u_decoder_gate.u_cell]
if {$gate eq "NULL"} {
  error "no decoder clock gate found"
}

set swapped 0
set nets [list [[$gate findITerm GCLK] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
      continue
    }
    if {![regexp {^(BUF\w+_ASAP7_75t_)SL$} $master -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}R]
    incr swapped
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "Swapped $swapped buffers behind [$gate getName]"

write_db $::env(CASE_OUT)
