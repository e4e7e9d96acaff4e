# Header rules of zone 1, added to the base rule set for the protocol run.
# Content rules name header rules by number, so rule 2 of the base set needs UDP to port 53 here.

header 1 0   0 00 00 any any any any 00 00
header 1 1   0 11 ff any any any 3   00 00
header 1 17  1 06 ff any any any any 01 01
header 1 128 1 00 00 any 2   any any 00 00
header 1 255 1 11 ff 3   any any !3  00 00
