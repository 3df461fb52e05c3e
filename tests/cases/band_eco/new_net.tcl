# A gate output moved with its load onto a new net, as a spare's open output
# would be taken into use
eco_create_net eco_spare_out
eco_connect _24847_ Y eco_spare_out
eco_connect rebuffer845 A eco_spare_out
