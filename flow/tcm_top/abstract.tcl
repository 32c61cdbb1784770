# tcm_port abstract for the top, from the partition's placed database

read_db build/port/place.odb

# Every layer that the partition uses is blocked whole, pins aside, so the
# top routes over it on M7 only.
file mkdir build/top/views
write_abstract_lef -bloat_occupied_layers build/top/views/tcm_port.lef
