# TEST_MODE PORT BUFFER ON RELEASE 1.5
# Each line moves one pin from the net it is on to another, as in the level's revision list:
#   move INSTANCE/PIN FROM TO
# Names are those of the level's routed database (eco2_2_route).
#
# The test_mode port net reaches the test enable of the clock gate _84916_ beside its three
# buffers. The shift constraints leave test_mode free, so the port switches in shift and must
# meet a buffer before any logic. The pin moves to net7134, the output of wire7167, the buffer
# nearest the gate (1.9 um across and 17.6 um up). net7134 already drives the test enable of
# other clock gates.
move _84916_/SE net:test_mode net:net7134
