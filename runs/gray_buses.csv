# Gray pointer buses, launch register clock pin to first synchronizer stage D pin
# database build/flow/6_final.odb
# commit 35a5a33 with local changes
# slow parasitics build/signoff/full/parasitics/slow_1p08V_125C.spef
# fast parasitics build/signoff/full/parasitics/fast_1p32V_m40C.spef
# limits: delay 5.0 ns, spread 1.5 ns at each corner
bus,kind,launch_clock,capture_clock,corner,bits,longest_ns,longest_bit,spread_ns,result
# GRAY FAIL
