# Placement regions end with global placement

# Repair adds buffers outside every region, and legalization would push a
# buffer that belongs inside one out to its edge. Only the capture boxes
# stay, since their flops sit against the pins anyway.
foreach region [[ord::get_db_block] getRegions] {
  if { ![string match capture* [$region getName]] } {
    odb::dbRegion_destroy $region
  }
}
