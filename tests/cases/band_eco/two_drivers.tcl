# A gate output joined to a net that a register already drives, which the
# stage must refuse before it routes anything
eco_connect _24847_ Y _02239_
