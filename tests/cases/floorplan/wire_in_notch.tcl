# expect: reaches into the notch
# A signal net gets a wire on M4 inside the descriptor cache's quarter.
set block [ord::get_db_block]
set net [$block findNet rx_tready]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M4] ROUTED
$encoder addPoint 150000 150000
$encoder addPoint 160000 150000
$encoder end
