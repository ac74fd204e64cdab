# expect: is routed on M8
# A signal net gets a wire on M8, which carries supplies alone.
set block [ord::get_db_block]
set net [$block findNet rx_tready]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 30000 20000
$encoder end
