# One input of eight gates moved to the output of a register within 1.3 um,
# in each of the six units and at the input registers. The logic is wrong on
# purpose: this only exercises the router as a spare cell ECO would. Both
# nets of the first edit are wired on M2 alone, the lowest case, since no
# signal wire of the partition lies on M1.
eco_connect _20495_ A _00023_
eco_connect _22008_ A1 _00411_
eco_connect _29492_ A _04061_
eco_connect _20612_ A _04125_
eco_connect _25084_ A _02360_
eco_connect _21171_ A _04069_
eco_connect _24847_ A _02239_
eco_connect _24989_ A _02312_
