#!/usr/bin/env python3
"""Prints the feed points of mrx_top's grid for signoff/mrx_top.toml."""

# A bump every 50 um on each rail, the VSS array 25 um above the VDD one. Each is a 16 um pad that lands on every M9
# strap of its rail under it, so it becomes points every 3.6 um along those straps.

PERIOD = 10.752                     # M9 strap pitch of each rail
FIRST = {"VDD": 7.376, "VSS": 2.0}  # centre of each rail's first M9 strap
BUMP_X = [25.0 + 50.0 * i for i in range(7)]
BUMP_Y = {"VDD": [25.0 + 50.0 * j for j in range(6)], "VSS": [50.0 + 50.0 * j for j in range(6)]}
PAD_HALF = 8.0
STEPS = [-7.2, -3.6, 0.0, 3.6, 7.2]
SPAN = (10.0, 300.0)                # heights that every strap covers


def straps(net, x):
    first = FIRST[net]
    k = int((x - PAD_HALF - first) // PERIOD)
    centres = []
    while True:
        centre = first + k * PERIOD
        if centre > x + PAD_HALF - 0.8:
            break
        if centre >= x - PAD_HALF + 0.8:
            centres.append(centre)
        k += 1
    return centres


def main():
    print("# Feed points, printed by signoff/power_sources.py")
    for net in ("VDD", "VSS"):
        points = []
        for y in BUMP_Y[net]:
            for x in BUMP_X:
                for centre in straps(net, x):
                    for step in STEPS:
                        if SPAN[0] <= y + step <= SPAN[1]:
                            points.append(f'["M9", {centre:.3f}, {y + step:.1f}]')
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
