source flow/place.tcl

# the correlator's region guides placement only: the spare groups, the tree and the repairs may use its rows
foreach region [[ord::get_db_block] getRegions] {
  puts "region: [$region getName] released after placement"
  odb::dbRegion_destroy $region
}

write_db $build/place.odb
write_def $build/place.def
