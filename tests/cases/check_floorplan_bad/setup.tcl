set core_utilization 0.53
set core_margin 1.08
set max_signal_layer M7
set scan_chains 8
set spare_columns 2
set spare_rows 1
set spare_mix {
  DFFHQNx1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 24
