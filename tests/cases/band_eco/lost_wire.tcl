# A reconnection, and an untouched net that loses its wire behind the
# stage's back, so the routed database must show an open
eco_connect _24847_ A _02239_
odb::dbWire_destroy [[[ord::get_db_block] findNet _00101_] getWire]
