# scan flops replace the flip-flops here, since scan_replace crashes on IHP once the grid is built
scan_replace

# scan enables join scan_en now; chains are stitched after global placement
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}
