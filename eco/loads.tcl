# Lichen-FSB kit-update ECO, before stage 1: the nets whose frozen wires
# load their drivers too heavily under the updated rules (eco_loads.txt)
#
# eco/place.tcl repairs on placement estimates, which read the frozen
# design's long nets low. Record 035's sign-off found 10 driver pins over
# their capacitance limit at slow and 2 macro data pins over their slew
# limit, on nets whose wires the ECO had kept, and its worst setup path
# ends in an a221oi_1 and a nand3_1 whose outputs take 1.53 and 0.94 ns on
# 76 and 68 fF of wire, where the other stages of that path take 0.05 to
# 0.38 ns. Here the frozen database is extracted with the updated kit's
# rules and the slow wire capacitance times 1.12 / 0.95, so that a net
# listed for a limit is within 5% of it in sign-off, and setup lists the
# drivers over 0.5 ns of output slew on paths that miss.

source eco/common.tcl

load_eco $::build/final.odb
read_eco_parasitics eco_loads [expr {1.12 / 0.95}]
write_heavy_nets $eco/eco_loads.txt 0.5
