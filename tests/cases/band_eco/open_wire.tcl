# A reconnection, and an untouched net whose wire is cut down to one piece
# of M3 that reaches none of its pins, so the wiring check must find opens
eco_connect _24847_ A _02239_
set net [[ord::get_db_block] findNet _00101_]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint 56745 58095
$encoder addPoint 56745 59724
$encoder end
