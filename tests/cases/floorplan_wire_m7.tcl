read_db $::env(CASE_SOURCE)

# one signal net given a wire on M7, which the tile may not use
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set wire [odb::dbWire_create [$block findNet {in_data[0]}]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint 10000 20000
$encoder addPoint 30000 20000
$encoder end

write_db $::env(CASE_DESIGN)
