# Added to the base set for the accept run.
#
# Group 6 gets twenty more accepting states, one per pair of letters, each with a content bit and
# a rule of its own, so that every accepting state of the group raises its own alert. Group 7 gets
# a ten-byte string whose inner states are numbered up to 13, so that a saved state sets bit 3.
# Rule 81 needs header rule 217, which lies in slice 13, and rule 82 needs header rule 130 in slice 8.
# Header rule 9, checked in the second entry of macro 2, raises an alert of its own for every packet to
# 192.168.1.0/24.

header 0 217 0 06 ff any any any any 00 00
header 0 130 0 06 ff any any any any 00 00
header 0 9   1 00 00 any 1   any any 00 00

pattern 6 24 7576  # uv
pattern 6 25 7577  # uw
pattern 6 26 7578  # ux
pattern 6 27 7579  # uy
pattern 6 28 7675  # vu
pattern 6 29 7677  # vw
pattern 6 30 7678  # vx
pattern 6 31 7679  # vy
pattern 6 32 7775  # wu
pattern 6 33 7776  # wv
pattern 6 34 7778  # wx
pattern 6 35 7779  # wy
pattern 6 36 7875  # xu
pattern 6 37 7876  # xv
pattern 6 38 7877  # xw
pattern 6 39 7879  # xy
pattern 6 40 7975  # yu
pattern 6 41 7976  # yv
pattern 6 42 7977  # yw
pattern 6 43 7978  # yx
pattern 7 44 78797879787978797879  # xyxyxyxyxy

rule 60 0 0000000001000000
rule 61 0 0000000002000000
rule 62 0 0000000004000000
rule 63 0 0000000008000000
rule 64 0 0000000010000000
rule 65 0 0000000020000000
rule 66 0 0000000040000000
rule 67 0 0000000080000000
rule 68 0 0000000100000000
rule 69 0 0000000200000000
rule 70 0 0000000400000000
rule 71 0 0000000800000000
rule 72 0 0000001000000000
rule 73 0 0000002000000000
rule 74 0 0000004000000000
rule 75 0 0000008000000000
rule 76 0 0000010000000000
rule 77 0 0000020000000000
rule 78 0 0000040000000000
rule 79 0 0000080000000000
rule 80 0 0000100000000000
rule 81 217 0000000000000001
rule 82 130 0000000000000001
