source flow/libraries.tcl
open_checkpoint floorplan

# SCAN FLOPS
# Every flop becomes its scan twin now, because scan_replace fails on IHP
# once the power grid exists. The chains are stitched after global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

write_db $build/scan.odb
