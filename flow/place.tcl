source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

# SLVT is kept from the first round of setup repair and from the placer's own repairs, and given only to
# the paths that LVT and RVT leave short, within its 25% share of the cells.
set_dont_use [concat $env(DONT_USE_CELLS) $env(PLACE_DONT_USE)]

# PADDING
# The receive path's windows, queues and deframers need more wire than their cells leave room for. Their
# registers get free sites on each side, which spreads the logic between them too.
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $env(PLACE_PAD_PATTERN) [$inst getName]]} { lappend padded [$inst getName] }
}
puts "padded registers: [llength $padded]"
set_placement_padding -instances $padded -left $env(PLACE_PAD_SITES) -right $env(PLACE_PAD_SITES)

# GLOBAL PLACEMENT
# Clocks are ideal until the tree is built. Cells swell where the global routes crowd.
global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

# PORT BUFFERS
# Every port but the clocks, the scan ports and the switch outputs and controls meets one buffer at its pin.
# Those keep the registers and inverters that stand at their pins. The transmit lanes and their forwarded
# clocks get the same cell, so that they stay matched by structure, and the receive lanes' buffers join
# their hold padding. Every port buffer is kept from repair, and the switch data inputs and the resets get
# one too, since sign-off found 97 of them meeting logic at the pin (run S4). The buffers go in after
# global placement, since with them in the netlist the placer put the windows in the east strip.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in $env(CLOCK_PORTS) || ![regexp $env(PORT_BUFFER_PATTERN) $name] || [llength [$net getITerms]] == 0} continue
  insert_buffer -net [$net getName] -buffer_cell $env(PORT_BUFFER) -buffer_name port_buffer -net_name port_net
  if {[$bterm getIoType] eq "OUTPUT"} {
    set pins [list [[$bterm getNet] getFirstOutput]]
  } else {
    set pins [[$bterm getNet] getITerms]
  }
  if {[llength $pins] != 1 || [lindex $pins 0] eq "NULL" \
      || [[[[lindex $pins 0] getInst] getMaster] getName] ne $env(PORT_BUFFER)} {
    error "port $name has no buffer of its own"
  }
  [[lindex $pins 0] getInst] setDoNotTouch 1
  incr buffered
}
puts "port buffers: $buffered"

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# ELECTRICAL REPAIR AND LEGALISATION
# scan_en is held by case analysis in both modes, so it is buffered only when asked for.
estimate_parasitics -placement
repair_design -case_ports

# SETUP REPAIR
# Sizes, buffers and LVT swaps against placement parasitics. Hold waits for the clock tree.
repair_timing -setup
# Paths that LVT and RVT cells leave short get SLVT twins of their logic cells in a second round, which
# changes only the threshold of cells on those paths. The barred cells are barred again after the release,
# since it frees their SLVT flavours too: flops, clock gates and the weakest cells stay out.
if {$env(PLACE_SLVT_REPAIR)} {
  unset_dont_use $env(PLACE_DONT_USE)
  set_dont_use $env(DONT_USE_CELLS)
  repair_timing -setup -sequence vt_swap
}
detailed_placement
check_placement

# New buffers take their supplies
global_connect

write_db $env(STAGE_OUTPUT)
write_def [file rootname $env(STAGE_OUTPUT)].def
write_verilog [file rootname $env(STAGE_OUTPUT)].v
