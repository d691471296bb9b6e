# CURRENT MAP
# The rails are taken as fed at every strap, so the drop map follows the local
# current of the cells rather than the distance to the chip's five taps.
analyze_power_grid -net VDD -corner slow -source_type STRAPS

# DECAP
# The cells go into free sites ahead of detailed routing, so the router sees
# their Metal1 and keeps its spacing. Each cell's capacitance is that of its
# gate oxide in the kit's transistor models at 1.2 V (pF). The target of
# 1.5 nF is about four times the charge that the standard cells switch in a
# cycle at full load. The rest of the free sites take plain fill at the end.
insert_decap -target_cap 1500 -cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}

# SUPPLIES
global_connect
