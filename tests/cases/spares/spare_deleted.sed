# Takes spare_derot_and2_0 out of the spares, as a step that removed it and placed another AND2 would
/^ *- spare_derot_and2_0 AND2/s/spare_derot_and2_0/removed_derot_and2_0/
