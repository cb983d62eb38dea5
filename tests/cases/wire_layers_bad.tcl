# A signal net gains one TopMetal2 segment over the core.
set block [ord::get_db_block]
set net [$block findNet host_ack]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 1500000 1500000
$encoder addPoint 1520000 1500000
$encoder end
