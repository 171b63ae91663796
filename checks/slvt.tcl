read_db $env(CHECK_DB)
set limit 25.0

# CELL COUNT
# Only standard cells count. Macros, well taps, fill and decap cells are left out, and clock tree, repair
# and tie cells are counted. A cell whose threshold flavour cannot be read from its name stops the check.
set counted 0
array set flavour {L 0 R 0 SL 0}
array set left_out {macros 0 taps 0 fill 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { incr left_out(macros); continue }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} { incr left_out(taps); continue }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} { incr left_out(fill); continue }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { error "no threshold flavour in $name" }
  incr flavour($vt)
  incr counted
}
if {!$counted} { error "no standard cells in $env(CHECK_DB)" }

set share [expr {100.0 * $flavour(SL) / $counted}]
puts [format "standard cells %d: SLVT %d (%.2f%%), LVT %d (%.2f%%), RVT %d (%.2f%%)" $counted \
  $flavour(SL) $share $flavour(L) [expr {100.0 * $flavour(L) / $counted}] $flavour(R) [expr {100.0 * $flavour(R) / $counted}]]
puts "left out: $left_out(macros) macros, $left_out(taps) well taps, $left_out(fill) fill and decap cells"
puts [format "SLVT share %.2f%%, limit %.0f%%" $share $limit]
if {$share > $limit} {
  puts "FAIL"
  exit 1
}
puts "PASS"
