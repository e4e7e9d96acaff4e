# Rule set for the directed runs.
#
# prefix  INDEX VALUE LENGTH
# range   INDEX LOW HIGH
# header  ZONE RULE HEADER_ONLY PROTO PROTO_MASK SRC DST SPORT DPORT FLAG_MASK FLAG_VALUE
#         (SRC to DPORT: "any", a comparator number, or "!" and a number for the negation)
# pattern GROUP CONTENT_BIT BYTES_IN_HEX
# rule    RULE HEADER_RULE REQUIRED_BITS_IN_HEX
#
# Every group but 6 keeps to eight byte classes, so its bank rows have one half only.

prefix 0 0a000000 8
prefix 1 c0a80100 24
prefix 2 00000000 0
prefix 3 ac100000 12
prefix 7 c0a80105 40

range 0 80 80
range 1 1024 65535
range 2 0 1023
range 3 53 53

header 0 0   0 00 00 any any any any 00 00
header 0 1   0 06 ff any any any 0   00 00
header 0 2   0 11 ff any any any any 00 00
header 0 3   1 01 ff any any any any 00 00
header 0 4   1 06 ff any any any any 12 02
header 0 5   0 00 00 !0  any any any 00 00
header 0 6   0 06 ff any 1   1   any 00 00
header 0 7   1 2f ff any any any any 00 00
header 0 8   1 11 ff any any any !2  00 00
header 0 33  1 00 00 any 7   any any 00 00
header 0 100 1 00 f0 any any any !0  00 00
header 0 254 1 06 ff any any 2   any 01 01

pattern 0 0  61747461636b        # attack
pattern 2 1  474554202f          # GET /
pattern 1 2  706173737764        # passwd
pattern 5 3  2f6574632f          # /etc/
pattern 1 4  00000000
pattern 3 5  636d642e657865      # cmd.exe
pattern 0 6  726f6f74            # root
pattern 4 7  53454c454354        # SELECT
pattern 7 8  554e494f4e          # UNION
pattern 5 9  616263616264        # abcabd
pattern 5 14 62636162            # bcab
pattern 6 10 73706c69742d6d65    # split-me
pattern 6 11 7461696c            # tail
pattern 7 12 78797a              # xyz
pattern 2 13 41414141            # AAAA
pattern 0 16 23                  # '#' in every group
pattern 1 17 23
pattern 2 18 23
pattern 3 19 23
pattern 4 20 23
pattern 5 21 23
pattern 6 22 23
pattern 7 23 23

rule 1  0 0000000000000001
rule 2  1 000000000000000c
rule 3  0 0000000000000010
rule 4  0 0000000000000010
rule 5  5 0000000000000010
rule 6  0 0000000000000010
rule 7  0 0000000000000020
rule 8  2 0000000000000040
rule 9  0 0000000000000180
rule 10 0 0000000000000200
rule 11 0 0000000000004000
rule 12 0 0000000000000400
rule 13 0 0000000000001800
rule 14 0 0000000000002000
rule 20 0 0000000000010000
rule 21 0 0000000000020000
rule 22 0 0000000000040000
rule 23 0 0000000000080000
rule 24 0 0000000000100000
rule 25 0 0000000000200000
rule 26 0 0000000000400000
rule 27 0 0000000000800000
rule 30 3 0000000000000001
rule 31 5 0000000000000002
rule 32 9 0000000000000002
