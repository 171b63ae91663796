source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each plain flop becomes the scan flop of the same edge, size and Vt, under the same name. The kit's scan flop
# has other pins than the plain one, so the instance is made anew and its connections moved over. Like the
# plain flop it drives the complement of its input, so the chains invert at every stage.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }
set swapped 0
foreach inst [$block getInsts] {
  set plain [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$plain getName] -> edge size vt]} continue
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan flops: $swapped"

write_db $env(STAGE_OUTPUT)
