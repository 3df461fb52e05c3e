# A reconnection under an M2 and M3 blockage that covers the whole gate, so
# the routed database must fail its rule check
eco_connect _24847_ A _02239_
set box [[[ord::get_db_block] findInst _24847_] getBBox]
foreach layer { M2 M3 } {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
