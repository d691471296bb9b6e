# Drives threshold register bit u_regs.thresh[12] again through the two spare inverters of cluster 27
net eco_trial_inverted
net eco_trial_restored

connect spare_c27_inv0 A u_regs.thresh\[12\]
connect spare_c27_inv0 Y eco_trial_inverted
connect spare_c27_inv1 A eco_trial_inverted
connect spare_c27_inv1 Y eco_trial_restored

move _069624_ A2 eco_trial_restored
move u_regs.snapshot\[52\]$_DFFE_PP_ D eco_trial_restored
move u_regs.snapshot\[26\]$_DFFE_PP_ SCD eco_trial_restored
