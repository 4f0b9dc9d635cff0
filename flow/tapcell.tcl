# Rows cut around the macros and the keep-out (the kit has no tap cells)

source [file join [file dirname [info script]] geometry.tcl]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# keep-out corner
# Rows are shortened rather than covered by a blockage alone, so the
# followpin rails stop at its edge too.
lassign $::keepout kx0 ky0 kx1 ky1
foreach row [$::block getRows] {
  set box [$row getBBox]
  if { [to_um [$box yMin]] >= $ky1 || [to_um [$box xMin]] >= $kx1 } {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] x y
  set skip [expr { int(ceil(([to_dbu $kx1] - $x) / double($pitch))) }]
  set count [expr { [$row getSiteCount] - $skip }]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if { $count > 0 } {
    odb::dbRow_create $::block $name $site [expr { $x + $skip * $pitch }] $y $orient $direction $count $pitch
  }
}
