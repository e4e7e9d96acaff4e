# Pattern set loaded over the base set while the engines are idle, before the context clear.

pattern 0 0  7669727573          # virus
pattern 1 1  776f726d            # worm
pattern 2 10 73706c69742d6d65    # split-me
pattern 3 4  00000000
pattern 7 13 41414141            # AAAA

rule 1  0 0000000000000001
rule 2  0 0000000000000002
rule 3  0 0000000000000010
rule 12 0 0000000000000400
rule 14 0 0000000000002000
