#!/usr/bin/env python3
"""Prints the feed points of mrx_top's grid for signoff/mrx_top.toml."""

# A bump every 50 um on each rail, the VSS rows 25 um above the VDD rows, the whole pattern centred on the die. Each
# bump is a 16 um pad that lands on every M9 strap of its rail under it, so it becomes points every 3.6 um along
# those straps.

DIE = (345.984, 301.056)            # the die of the floorplan stage's report
PERIOD = 10.752                     # M9 strap pitch of each rail
FIRST = {"VDD": 7.376, "VSS": 2.0}  # centre of each rail's first M9 strap
PITCH = 50.0
COLUMNS = 7
ROWS = 6
LEFT = (DIE[0] - (COLUMNS - 1) * PITCH) / 2
BOTTOM = (DIE[1] - (ROWS - 0.5) * PITCH) / 2
BUMP_X = [LEFT + PITCH * i for i in range(COLUMNS)]
BUMP_Y = {"VDD": [BOTTOM + PITCH * j for j in range(ROWS)],
          "VSS": [BOTTOM + PITCH / 2 + PITCH * j for j in range(ROWS)]}
PAD_HALF = 8.0
STEPS = [-7.2, -3.6, 0.0, 3.6, 7.2]
SPAN = (10.0, DIE[1] - 10.0)        # heights that every strap covers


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
