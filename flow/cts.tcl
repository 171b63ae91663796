set env(STAGE_CORNERS) $env(TREE_CORNERS)
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set_dont_use [concat $env(DONT_USE_CELLS) $env(PLACE_DONT_USE)]

# The platform takes clock wires at the resistance of the lower layers. The trees run on M5 and above.
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)

# CLOCK TREES
# The SRAM clock pins are sinks of the register tree, balanced with the flops. The tree's buffers are SLVT,
# which data cells are not.
unset_dont_use [concat $env(CTS_ROOT_BUFFER) $env(CTS_BUFFERS)]
clock_tree_synthesis -root_buf $env(CTS_ROOT_BUFFER) -buf_list $env(CTS_BUFFERS) -sink_clustering_size $env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $env(CTS_CLUSTER_DIAMETER) -max_skew $env(CTS_MAX_SKEW) -apply_ndr root_only

# CORE CLOCK TRUNK
# The tree's root runs as one buffered line from the west pin into the core before it branches. Those nets
# get double width and spacing, which the tree's own rule (double spacing) leaves at single width.
create_ndr -name clock_trunk -width *2 -spacing *2
set block [ord::get_db_block]
set net [[$block findBTerm $env(TRUNK_CLOCK)] getNet]
while {1} {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![get_property [get_lib_cells -of_objects [sta::db_inst_to_sta $buffer]] is_buffer]} break
  set net [[$buffer findITerm Y] getNet]
  puts "$env(TRUNK_CLOCK) trunk: [$buffer getName] at [lmap coordinate [$buffer getLocation] { expr {double($coordinate) / [$block getDbUnitsPerMicron]} }]"
}

set_dont_use [concat $env(DONT_USE_CELLS) $env(PLACE_DONT_USE)]

# PORT BUDGETS BEHIND THE TREE
# The constraints count port delays from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
source [file join [file dirname [info script]] lane_windows.tcl]
set_propagated_clock [all_clocks]
source $env(RC_SCRIPT)
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# REPAIR
repair_clock_tree -max_skew $env(CTS_MAX_SKEW)

# TRANSMIT OUTPUT CELLS
# An E-band lane's launch flop changes on the edge that its output cell ignores, so the lane would trail its
# forwarded clock by the flop's clock-to-output. The select pins of every E-band output cell, the forwarded
# clock's included, are fed through a chain of buffers behind their leaf buffers. Lane and forwarded clock
# then change with the select, in one cell type. A laser lane bit is launched half a cycle before its phase
# opens and changes on its data pin as the select leaves it, so the laser selects get no delay: a later
# select would let the bit change while it is still selected.
foreach unit {u_eb_tx} {
  set loads {}
  foreach pin [get_pins -quiet "$unit.*u_out.u_mux/A1 $unit.*u_out.u_inv/A $unit.u_clock_out.u_mux/A1 $unit.u_clock_out.u_inv/A"] {
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  if {![dict size $loads]} { error "no output cell selects found in $unit" }
  # The output cells are kept from repair since placement; the buffers in front of their selects are the
  # structure's own, so the cells are freed while they go in.
  set kept {}
  foreach pin [concat {*}[dict values $loads]] {
    set inst [sta::sta_to_db_inst [get_property [get_pins $pin] instance]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  set stage 0
  dict for {net pins} $loads {
    for {set delay 0} {$delay < $env(TX_SELECT_STAGES)} {incr delay} {
      insert_buffer -buffer_cell $env(TX_SELECT_BUFFER) -load_pins $pins -buffer_name ${unit}_select_$stage \
        -net_name ${unit}_select_$stage
      incr stage
    }
  }
  foreach inst $kept { $inst setDoNotTouch 1 }
  puts "$unit: [llength [concat {*}[dict values $loads]]] select pins behind [dict size $loads] leaf nets, $env(TX_SELECT_STAGES) buffers each"
}

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
source [file join [file dirname [info script]] lane_vt.tcl]
detailed_placement
check_placement
global_connect

write_db $env(STAGE_OUTPUT)
write_verilog [file rootname $env(STAGE_OUTPUT)].v
