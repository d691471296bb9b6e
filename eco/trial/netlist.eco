# Drives _032756_ of the lane 0 fetch walker again through the two spare inverters of cluster 49
net eco_trial_inverted
net eco_trial_restored

connect spare_c49_inv0 A _032756_
connect spare_c49_inv0 Y eco_trial_inverted
connect spare_c49_inv1 A eco_trial_inverted
connect spare_c49_inv1 Y eco_trial_restored

move _078836_ B_N eco_trial_restored
move _078838_ B1 eco_trial_restored
move _078839_ B eco_trial_restored
