"""Feed points of the top's drop analysis, printed as the [power] sources of its sign-off
configuration, or with --vsrc NET VOLTS as a source file for the project's own analysis.

Each bump of the chip stands for a 16 um pad over a crossing of its own net's M8 and
M9 straps, 50 um apart on each rail, VDD and VSS staggered by 25 um both ways. The
straps of a net stand 10 um apart, so one M9 strap of the net runs under each pad, and
the pad is modelled as three points along it.
"""

import sys

DIE_WIDTH = 530.928
DIE_HEIGHT = 241.92
PITCH = 50.0
PAD = 16.0
STRAPS = (0.0,)
HEIGHTS = (-6.0, 0.0, 6.0)
FIRST = {"VDD": 20.0, "VSS": 45.0}


def bumps(first):
    x = first
    while x + PAD / 2 <= DIE_WIDTH:
        y = first
        while y + PAD / 2 <= DIE_HEIGHT:
            yield x, y
            y += PITCH
        x += PITCH


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--vsrc":
        net, volts = sys.argv[2], float(sys.argv[3])
        for x, y in bumps(FIRST[net]):
            for dx in STRAPS:
                for dy in HEIGHTS:
                    print(f"{x + dx:.1f}, {y + dy:.1f}, 2.0, {volts}")
        return
    for net, first in FIRST.items():
        points = [f'["M9", {x + dx:.1f}, {y + dy:.1f}]' for x, y in bumps(first) for dx in STRAPS for dy in HEIGHTS]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            print("  " + ", ".join(points[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
