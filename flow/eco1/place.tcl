# ECO 1 netlist and placement on release 1.1's routed database
# The RESCUED counter and its count pulse come with their cones from the new synthesis. The
# AXI read data, read response and write response registers get hand-made terms in front of
# their data pins. Start cells stay where they are; only fillers make room.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/eco1/common.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]

# Fillers out, kept for the fill stage
set fillers [open $::env(BUILD_DIR)/eco1_fillers.txt w]
set starts [open $::env(BUILD_DIR)/eco1_start_cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    puts $fillers "[$inst getName] [$master getName] [join [$inst getLocation]] [$inst getOrient]"
    odb::dbInst_destroy $inst
  } else {
    puts $starts [$inst getName]
  }
}
close $fillers
close $starts
set locked [lock_start_cells [read_start_cells]]
puts "ECO start: [llength [read_start_cells]] cells, [llength $locked] locked"

# Edits from here on are followed, so that the global routes of the nets they touch are
# made again at the end, and the detailed route keeps the wires of every other net
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
set_propagated_clock [all_clocks]
eco_open_edits

# Nets by reference
# A new net is made on first use, named with _net after its reference, since a netlist may not
# give a net and a cell one name, and a start net is taken by its name. A start value goes to the nearest of the start nets that
# carry it, measured from where the new cell is meant to sit.
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Of several start nets that carry one value, the nearest to the new cell, where a start net
# of the same distance within a micron wins by 10 ps of earlier arrival at SS. Where the
# value has a buffer tree, only nets that a buffer or inverter of drive 2 or more drives are
# taken, so the tree's root gate keeps its single load and the tree its timing.
proc tree_nets {names} {
  set block [ord::get_db_block]
  set strong {}
  foreach name $names {
    set driver [driver_of [$block findNet $name]]
    if {$driver ne "" && [regexp {^(BUF|INV)x([2-9]|\d\d)} [[[$driver getInst] getMaster] getName]]} {
      lappend strong $name
    }
  }
  expr {[llength $strong] > 0 && [llength $names] > 1 ? $strong : $names}
}

proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} {
    return 0.0
  }
  set arrival [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$arrival eq "" || $fall ne "" && $fall > $arrival} {
    set arrival $fall
  }
  expr {$arrival eq "" ? 0.0 : $arrival}
}

proc nearest_net {names x y} {
  set block [ord::get_db_block]
  set best ""
  foreach name [tree_nets $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "start net $name is missing"
    }
    set distance [net_distance $net $x $y]
    if {$distance eq ""} {
      continue
    }
    set cost [expr {[ord::dbu_to_microns $distance] + [net_arrival $net] / 10.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  if {$best eq ""} {
    error "no start net of [lrange $names 0 2] has a pin"
  }
  return [lindex $best 1]
}

proc resolve {reference x y} {
  lassign $reference kind value
  switch $kind {
    new {return [eco_net ${value}_net]}
    net {return [eco_net $value]}
    start {return [nearest_net $value $x $y]}
    signal {
      set nets [dict get $::eco_signals $value]
      if {[llength $nets] == 0} {
        error "no start net carries $value"
      }
      return [nearest_net $nets $x $y]
    }
    qn {
      set inst [[ord::get_db_block] findInst $value]
      if {$inst eq "NULL"} {
        error "register $value is missing"
      }
      return [[$inst findITerm QN] getNet]
    }
  }
  error "unknown reference $reference"
}

# New cells
# Every new cell has a list of pins and references. Its place is first guessed, then the
# start nets are chosen from that place, and the guess is refined with the chosen nets.
set new_cells {}

# Names keep the database's form, with escaped brackets, as the start cells have them
proc escaped {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc add_cell {name master pins} {
  set name [escaped $name]
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object $name]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  dict set ::new_cells $name $pins
  return $inst
}

# New registers as scan flops, the SDFH twin of the synthesized DFFHQN, at drive 2 at least.
# The counter's carry chain starts at every bit's QN, which drives its own chain gate, the
# next bit's chain gate and the read path, so drive 1 is too slow there.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "new register $name is a $master, which has no scan twin"
  }
  add_cell $name SDFHx[expr {max($drive, 2)}]_ASAP7_75t_$vt $pins
  lappend new_registers [escaped $name]
}
foreach entry $eco_cells {
  add_cell {*}$entry
}

# Read and write terms
# The terms in front of the data pins are SLVT, since the read data paths of release 1.1 kept
# only 11 to 15 ps over the setup margin. Word 8 (RESCUED) and word 2 (STATUS) are decoded from the address registers' outputs.
# The counter's bits, and the revision bit 8 on a STATUS read, are ORed into the read data
# registers' data pins. The error of word 8 is cleared in front of both response registers
# while the core runs, so SLVERR under CORE_RESET stays.
proc qn_of {name} {
  list qn "u_axi_regs.$name\$_DFF_P_"
}

proc in_front {register} {
  set inst [[ord::get_db_block] findInst $register]
  if {$inst eq "NULL"} {
    error "register $register is missing"
  }
  set data [$inst findITerm D]
  set old [$data getNet]
  $data disconnect
  set name [string map {. _ [ _ ] _ $ _} $register]
  set new [odb::dbNet_create [ord::get_db_block] eco1_${name}_d]
  $data connect $new
  list [$old getName] [$new getName]
}

set read_word {}
set write_word {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend read_word [qn_of "ar_word\[$bit\]"]
  lappend write_word [qn_of "aw_word\[$bit\]"]
}

# An address match is the AND of the ten word bits at the address's polarity, the channel's
# ready and the AXI side out of reset: three AND4s (bits 3:0, bits 7:4, bits 9:8 with ready
# and reset) and an AND3 of them
proc address_group {name word_bits} {
  set pins {}
  foreach pin {A B C D} reference $word_bits {
    lappend pins $pin $reference
  }
  add_cell $name AND4x1_ASAP7_75t_R [concat $pins [list Y [list new $name]]]
}

proc address_match {prefix word ready} {
  address_group ${prefix}_low [lrange $word 0 3]
  address_group ${prefix}_mid [lrange $word 4 7]
  address_group ${prefix}_high [list [lindex $word 8] [lindex $word 9] $ready {signal axi_run}]
  add_cell ${prefix}_word AND3x1_ASAP7_75t_R [list A [list new ${prefix}_low] B [list new ${prefix}_mid] \
    C [list new ${prefix}_high] Y [list new ${prefix}_word]]
}

address_match eco1_read [lreplace $read_word 3 3 {signal ar_word_3}] {signal arready}

# The core's reset comes from the clk domain and arrives last, so it enters at the end
add_cell eco1_read_rescued AND2x4_ASAP7_75t_R {A {new eco1_read_word} B {signal core_run} Y {new eco1_read_rescued}}
add_cell eco1_read_rescued_n NAND2x1_ASAP7_75t_R {A {new eco1_read_word} B {signal core_run} Y {new eco1_read_rescued_n}}

# Word 2 differs from word 8 in bits 3:0 alone
address_group eco1_status_low [lrange [lreplace $read_word 1 1 {signal ar_word_1}] 0 3]
add_cell eco1_read_status AND3x1_ASAP7_75t_R {A {new eco1_status_low} B {new eco1_read_mid} C {new eco1_read_high} \
  Y {new eco1_read_status}}

address_match eco1_write [lreplace $write_word 3 3 {signal aw_word_3}] {signal awready}
add_cell eco1_write_rescued_n NAND2x1_ASAP7_75t_R {A {new eco1_write_word} B {signal core_run} Y {new eco1_write_rescued_n}}

# The counter's true outputs: an inverter of the cone where there is one, else a new one
proc true_output {register} {
  set block [ord::get_db_block]
  set qn_name [lindex [dict get [dict get $::new_cells [escaped $register]] QN] 1]
  foreach {name pins} $::new_cells {
    if {[string match INV* [[[$block findInst $name] getMaster] getName]] && [dict get $pins A] eq [list new $qn_name]} {
      return [dict get $pins Y]
    }
  }
  set index [regsub -all {\D} [lindex [split $register .] 1] ""]
  add_cell eco1_rescued_q_$index INVx2_ASAP7_75t_R [list A [list new $qn_name] Y [list new eco1_rescued_q_$index]]
  list new eco1_rescued_q_$index
}

for {set bit 0} {$bit < 32} {incr bit} {
  lassign [in_front "u_axi_regs.s_axi_rdata\[$bit\]\$_DFFE_PP_"] old new
  set count [true_output "u_output.rescued_count\[$bit\]\$_DFFE_PP_"]
  if {$bit == 8} {
    add_cell eco1_read_data_$bit AO211x2_ASAP7_75t_SL [list A1 {new eco1_read_rescued} A2 $count \
      B [list net $old] C {new eco1_read_status} Y [list net $new]]
  } else {
    add_cell eco1_read_data_$bit AO21x2_ASAP7_75t_SL [list A1 {new eco1_read_rescued} A2 $count \
      B [list net $old] Y [list net $new]]
  }
}
lassign [in_front {u_axi_regs.s_axi_rresp[1]$_DFFE_PP_}] old new
add_cell eco1_read_response AND2x2_ASAP7_75t_SL [list A [list net $old] B {new eco1_read_rescued_n} Y [list net $new]]
lassign [in_front {u_axi_regs.s_axi_bresp[1]$_DFFE_PP_}] old new
add_cell eco1_write_response AND2x2_ASAP7_75t_SL [list A [list net $old] B {new eco1_write_rescued_n} Y [list net $new]]
puts "ECO cells: [dict size $new_cells], of which [llength $new_registers] registers"

# Places
# The counter sits beside the other four counters, by the PCS port registers: each new
# register starts on its FRAMING twin. Every other new cell starts at the mean of what it
# connects to, ten rounds over, so a cell between two far ends lands on the way.
set place {}
foreach name $new_registers {
  set twin [string map {rescued_count framing_count count_rescued count_framing} $name]
  set inst [$block findInst $twin]
  if {$inst eq "NULL"} {
    error "no register $twin to place $name by"
  }
  dict set place $name [centre $inst]
}

# Each read and response term sits beside the register whose data pin it drives, so the
# register's old data path gains only the term's own delay
foreach {term register} [list eco1_read_response {u_axi_regs.s_axi_rresp[1]$_DFFE_PP_} \
  eco1_write_response {u_axi_regs.s_axi_bresp[1]$_DFFE_PP_}] {
  dict set place $term [centre [$block findInst $register]]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set place eco1_read_data_$bit [centre [$block findInst "u_axi_regs.s_axi_rdata\[$bit\]\$_DFFE_PP_"]]
}
set anchored [dict keys $place]

set cells_on_net {}
dict for {name pins} $new_cells {
  foreach {pin reference} $pins {
    if {[lindex $reference 0] in {new net}} {
      dict lappend cells_on_net [lindex $reference 1] $name
    }
  }
}

proc start_points {reference x y} {
  set block [ord::get_db_block]
  lassign $reference kind value
  set net ""
  switch $kind {
    new -
    net {set net [$block findNet $value]}
    start -
    signal {set net [resolve $reference $x $y]}
    qn {return [list [centre [$block findInst $value]]]}
  }
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }

  # A start value pulls only from its nearest pin: a tree's net may spread over the die
  if {$kind in {start signal}} {
    set best ""
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [list $px $py]]
      }
    }
    return [expr {$best eq "" ? {} : [list [lindex $best 1]]}]
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return $points
}

set sum_x 0
set sum_y 0
foreach name $anchored {
  lassign [dict get $place $name] x y
  incr sum_x $x
  incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $anchored]}] [expr {$sum_y / [llength $anchored]}]]
dict for {name pins} $new_cells {
  if {$name ni $anchored} {
    dict set place $name $middle
  }
}

for {set round 0} {$round < 10} {incr round} {
  dict for {name pins} $new_cells {
    if {$name in $anchored} {
      continue
    }
    lassign [dict get $place $name] x y
    set points {}
    foreach {pin reference} $pins {
      lappend points {*}[start_points $reference $x $y]
      if {[lindex $reference 0] in {new net} && [dict exists $cells_on_net [lindex $reference 1]]} {
        foreach other [dict get $cells_on_net [lindex $reference 1]] {
          if {$other ne $name} {
            lappend points [dict get $place $other]
          }
        }
      }
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set place $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# Connections, each start net chosen from the cell's place
# A start value that more than three new pins near each other read comes through a buffer
# of its own at their centre, so the start net gains one load. Release 1.1's reset tree,
# for one, keeps its timing.
# Readers are grouped by value and by a 30 um square of the die.
set square [expr {30 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set readers {}
dict for {name pins} $new_cells {
  lassign [dict get $place $name] x y
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "signal"} {
      set reference [list start [dict get $eco_signals [lindex $reference 1]]]
    }
    if {[lindex $reference 0] eq "start"} {
      set key [list [lsort [lindex $reference 1]] [expr {$x / $square}] [expr {$y / $square}]]
      dict lappend readers $key [list $name $pin]
    }
  }
}
set tap_index 0
set tapped {}
dict for {key pins} $readers {
  set candidates [lindex $key 0]
  if {[llength $pins] <= 3} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    lassign [dict get $place [lindex $entry 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set tap [add_cell eco1_tap_$tap_index BUFx4_ASAP7_75t_R [list A [list start $candidates] Y [list new eco1_tap_$tap_index]]]
  dict set place eco1_tap_$tap_index [list $x $y]
  foreach entry $pins {
    dict set tapped $entry [list new eco1_tap_$tap_index]
  }
  incr tap_index
}
puts "ECO taps: $tap_index start values reach new cells through a buffer of their own"

dict for {name pins} $new_cells {
  set inst [$block findInst $name]
  lassign [dict get $place $name] x y
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "cell $name has no pin $pin"
    }
    if {[dict exists $tapped [list $name $pin]]} {
      set reference [dict get $tapped [list $name $pin]]
    }
    $iterm connect [resolve $reference $x $y]
  }
}

# Clock leaves
# The new registers get leaf buffers of their own, twins of the leaf that clocks the
# FRAMING counter, driven from that leaf's own parent net on the output gate's tree. Each
# takes at most 20 of them, split west to east, since one leaf of 33 gives a slew at the
# clock pins that slows their clock-to-output by some 60 ps. The leaf of the PCS port
# registers keeps its load.
set twin_flop [$block findInst {u_output.framing_count[0]$_DFFE_PP_}]
set twin_leaf [[$twin_flop findITerm CLK] getNet]
set twin_buffer [[driver_of $twin_leaf] getInst]
set parent [[$twin_buffer findITerm A] getNet]
set trace $parent
while {1} {
  set driver [driver_of $trace]
  if {$driver eq ""} {
    error "the FRAMING counter's clock does not come from the output gate"
  }
  set inst [$driver getInst]
  if {[$inst getName] eq "u_control.u_output_gate.u_cell"} {
    break
  }
  set trace [[$inst findITerm A] getNet]
}
set by_x [lsort -integer -index 1 [lmap name $new_registers {list $name [lindex [dict get $place $name] 0]}]]
set leaf_count [expr {([llength $by_x] + 19) / 20}]
for {set leaf_index 0} {$leaf_index < $leaf_count} {incr leaf_index} {
  set first [expr {$leaf_index * [llength $by_x] / $leaf_count}]
  set last [expr {($leaf_index + 1) * [llength $by_x] / $leaf_count - 1}]
  set members [lmap item [lrange $by_x $first $last] {lindex $item 0}]
  set leaf [odb::dbInst_create $block [$twin_buffer getMaster] eco1_clock_leaf_$leaf_index]
  set leaf_net [odb::dbNet_create $block eco1_clock_leaf_${leaf_index}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $parent
  [$leaf findITerm Y] connect $leaf_net
  set sum_x 0
  set sum_y 0
  foreach name $members {
    [[$block findInst $name] findITerm CLK] connect $leaf_net
    lassign [dict get $place $name] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set place eco1_clock_leaf_$leaf_index [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  dict set new_cells eco1_clock_leaf_$leaf_index {}
  puts "ECO clock leaf $leaf_index: [llength $members] flops"
}
puts "ECO clock leaves: [[$twin_buffer getMaster] getName] from [$parent getName], beside [$twin_buffer getName] on [$twin_leaf getName]"

# Legal places in the free sites
dict for {name point} $place {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement -max_displacement 60
check_placement -verbose

# Scan enable from the nearest start scan flop's own net
set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_cells [$inst getName]]} {
    lappend start_flops $inst
  }
}

proc nearest_scan_flop {x y} {
  set best ""
  foreach inst $::start_flops {
    lassign [centre $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lindex $best 1
}
foreach name $new_registers {
  set inst [$block findInst $name]
  [$inst findITerm SE] connect [[[nearest_scan_flop {*}[centre $inst]] findITerm SE] getNet]
}

# Scan chains
# The new flops go into the clk chain hop that passes nearest to them, in release 1.1's
# order: from the later to the earlier clock arrival at FF in shift, and a lockup latch
# only where the shift hold check still fails with the flow's 10 ps margin.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set chains {}
set handle [open $::env(ECO_START_CHAINS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+)} $line -> index clock]} {
    lappend chains [list $index $clock {}]
  } elseif {[regexp {^  (lockup )?(\S+)$} $line -> lockup name]} {
    set chain [lindex $chains end]
    lset chain 2 [concat [lindex $chain 2] [list [list [expr {$lockup ne ""}] $name]]]
    lset chains end $chain
  }
}
close $handle

proc arrival {name} {
  get_property [get_pins "$name/CLK"] arrival_max_rise
}

set sum_x 0
set sum_y 0
foreach name $new_registers {
  lassign [centre [$block findInst $name]] x y
  incr sum_x $x
  incr sum_y $y
}
set cx [expr {$sum_x / [llength $new_registers]}]
set cy [expr {$sum_y / [llength $new_registers]}]
set best ""
foreach chain $chains {
  lassign $chain index clock members
  if {$clock ne "clk"} {
    continue
  }
  for {set position 1} {$position < [llength $members]} {incr position} {
    lassign [lindex $members [expr {$position - 1}]] a_lockup a_name
    lassign [lindex $members $position] b_lockup b_name
    if {$a_lockup || $b_lockup} {
      continue
    }
    lassign [centre [$block findInst $a_name]] ax ay
    lassign [centre [$block findInst $b_name]] bx by
    set cost [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $cx) + abs($by - $cy)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $position $a_name $b_name]
    }
  }
}
lassign $best cost chain_index position launcher capture
set order [lmap item [lsort -real -decreasing -index 1 [lmap name $new_registers {list $name [arrival $name]}]] {lindex $item 0}]

set capture_si [[$block findInst $capture] findITerm SI]
set previous [$capture_si getNet]
$capture_si disconnect
foreach name $order {
  set inst [$block findInst $name]
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$capture_si connect $previous
puts "ECO scan: [llength $order] flops into chain $chain_index between $launcher and $capture"

# Hold of the new hops at FF in shift, with the stitching stage's margin
set hold_margin 10.0
set hops [concat $order [list $capture]]
set pins [lmap name $hops {get_pins "$name/SI"}]
estimate_parasitics -placement
set ends [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count [llength $hops] \
  -endpoint_path_count 1 -slack_max $hold_margin]
set failing [lmap end $ends {[[$block findInst [string range [get_full_name [$end endpoint]] 0 end-3]] getName]}]
puts "ECO scan hops under the $hold_margin ps hold margin: [llength $failing] of [llength $hops]"

proc latch_master {flop} {
  regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> vt
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "no DLLx1 latch cell of threshold $vt"
  }
  return $master
}

set chain_members [lindex [lindex $chains $chain_index] 2]
set new_members [lrange $chain_members 0 [expr {$position - 1}]]
foreach name $order {
  lappend new_members [list 0 $name]
}
lappend new_members {*}[lrange $chain_members $position end]
set latch_index 0
foreach name $failing {
  set index [lsearch -index 1 $new_members $name]
  set launch [lindex [lindex $new_members [expr {$index - 1}]] 1]
  set launcher_inst [$block findInst $launch]
  set latch [odb::dbInst_create $block [latch_master $launcher_inst] eco1_scan_lockup_$latch_index]
  set latch_net [odb::dbNet_create $block eco1_scan_lockup_${latch_index}_q]
  set scan_input [[$block findInst $name] findITerm SI]
  set data_net [$scan_input getNet]
  $scan_input disconnect
  [$latch findITerm D] connect $data_net
  [$latch findITerm Q] connect $latch_net
  [$latch findITerm CLK] connect [[$launcher_inst findITerm CLK] getNet]
  $scan_input connect $latch_net
  set box [$launcher_inst getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  $latch setDoNotTouch 1
  set new_members [linsert $new_members $index [list 1 [$latch getName]]]
  incr latch_index
}
puts "ECO lockup latches: $latch_index"
lset chains $chain_index 2 $new_members
if {$latch_index} {
  global_connect
  detailed_placement -max_displacement 60
  check_placement -verbose
}

# Chain report, as the stitching stage writes it
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock members
  set flops [llength [lsearch -all -index 0 $members 0]]
  set latches [llength [lsearch -all -index 0 $members 1]]
  puts $report "chain $index clock $clock length $flops latches $latches in scan_in\[$index\] out scan_out\[$index\]"
  foreach member $members {
    lassign $member lockup name
    puts $report [expr {$lockup ? "  lockup $name" : "  $name"}]
  }
}
close $report

# Global routes of the touched nets
eco_route_edits
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco1_congestion.rpt

release_start_cells $locked
write_db $::env(BUILD_DIR)/15_eco1_place.odb
write_def $::env(BUILD_DIR)/15_eco1_place.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(BUILD_DIR)/15_eco1_place.v
