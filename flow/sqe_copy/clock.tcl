# one tree from the root gate, buffered in RVT
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 20
set clock_cluster_diameter 40

# margins in ps
set setup_margin 10
set hold_margin 5
