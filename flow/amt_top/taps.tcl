# amt_top taps and end caps, in the column and the strips

source [file join [file dirname [info script]] load.tcl]
read_db $build/scan.odb

# The kit allows 30 um from a cell to a tap, so 25 um between taps leaves
# margin in the full-length rows of the strips. The halo is narrower than the
# stock 2 um, since the north strip starts 0.75 um above the partitions and
# would otherwise lose its lowest rows to short end-capped pieces.
#
# The taps are the partition's own tap cell. With the RVT tap here, sign-off's wells item
# reported every n-well of a partition that holds an RVT cell as untied, although each holds one
# of the partition's LVT taps (runs W0 to W2).
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 -halo_width_y 0.54

write_db $build/taps.odb
