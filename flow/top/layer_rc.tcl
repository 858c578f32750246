# milkfish_tla wire estimates correlated with extraction
#
# The platform's layer values (setRC.tcl) came from small blocks, whose long
# nets are few. At the top the die crossings run 120 to 250 um on M6 and M7.
# On the routed database of run top_route_7d, the nets with at least 85% of
# their length on one layer and 20 um or more of wire, 631 of a random
# 20,000, gave these totals from the extracted SPEF (RCX rules of the kit,
# vias and pin segments included) per um of routed wire:
#
#   layer  nets  C fF/um (platform)  R ohm/um (platform)
#   M2       15  0.181 (0.185)       37.6 (46.2)
#   M3      156  0.153 (0.154)       36.0 (36.3)
#   M4       51  0.191 (0.189)       24.9 (20.3)
#   M5       26  0.189 (0.172)       21.6 (19.3)
#   M6       56  0.224 (0.176)       17.5 (11.9)
#   M7      327  0.194 (0.147)       15.1 (12.5)
#
# The slowest path of that run read -215.0 ps at SS extracted where the
# global route stage's estimate had read +4.2 ps; one of its nets, 124 um of
# M7 behind a BUFx3, took 185 ps. M4 to M7 take the extracted values, so
# that repair at global route sees the crossings' real cost. M2 and M3 keep
# the platform's, which are as large or larger.
set_layer_rc -layer M4 -resistance 2.49E-02 -capacitance 1.91E-01
set_layer_rc -layer M5 -resistance 2.16E-02 -capacitance 1.89E-01
set_layer_rc -layer M6 -resistance 1.75E-02 -capacitance 2.24E-01
set_layer_rc -layer M7 -resistance 1.51E-02 -capacitance 1.94E-01
set_wire_rc -clock -layer M5
