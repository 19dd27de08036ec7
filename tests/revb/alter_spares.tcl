# Copy of a database with one spare cell moved by two sites and another resized, each in an
# unused group, as a bad input for the spares check against the base.
read_db $::env(DB)
set block [ord::get_db_block]

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_inverter0$} [$inst getName] -> group]} {
    lappend groups $group
  }
}
set groups [lsort -integer $groups]
set moved [$block findInst spare_[lindex $groups 0]_nor0]
set resized [$block findInst spare_[lindex $groups 1]_inverter0]

$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$moved setLocation [expr {$x + 2 * $site}] $y

set master [[$resized getMaster] getName]
regsub {_\d+$} $master _2 bigger
if {$bigger eq $master} {
  regsub {_\d+$} $master _4 bigger
}
$resized setDoNotTouch 0
if {![$resized swapMaster [[ord::get_db] findMaster $bigger]]} {
  error "[$resized getName] could not take $bigger"
}
puts "moved [$moved getName] by two sites, resized [$resized getName] from $master to $bigger"
write_db $::env(BAD_OUT)
