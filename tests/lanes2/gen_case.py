#!/usr/bin/env python3
"""Usage: python3 tests/lanes2/gen_case.py FOLDER [LANES]

Writes FOLDER/lanes2_lanesN.hex (N = LANES, 2 by default) for tb/dfe_tb.sv: paced bursts at one frame per 12 smp_clk cycles (33.6 core cycles),
then a short back-to-back stretch from an empty FIFO. Prints the decision indices of that stretch."""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases as gc   # noqa: E402

PACED_GAP = 7            # idle smp_clk cycles ahead of each frame, 12 cycles a frame
PACED_BURSTS = 4
PACED_FRAMES = 24
STRETCH_FRAMES = 10      # back to back, within the input FIFO's 16 frames at 32 cycles a pass


def paced_burst(script, source):
    items = []
    for k in range(PACED_FRAMES):
        s0, s1 = source.samples()
        index = script.frame(source.link, k == 0, s0, s1, gap=PACED_GAP)
        items.append((index, source.link, k == 0, 0, s0, s1))
    script.process(items)


def main():
    folder = sys.argv[1]
    gc.configure(int(sys.argv[2]) if len(sys.argv) > 2 else 2)
    script = gc.Script("lanes2", 202)
    links = [gc.Source(script, link, 2000 + link) for link in (2, 9)]
    gc.prologue(script, links, offset=0)

    for number in range(PACED_BURSTS):
        paced_burst(script, links[number % 2])
    script.seg_end()
    script.add(gc.OP_LATMAX, [])
    script.spi_wr(gc.R_LATMAX, 0)

    stretch = gc.burst(script, links[0], STRETCH_FRAMES, paced=False)
    script.seg_end()
    script.add(gc.OP_LATMAX, [])
    script.add(gc.OP_SYMCNT, [])
    script.spi_rd(gc.R_STATUS, 0, 0x0003)

    os.makedirs(folder, exist_ok=True)
    script.write(folder)
    first = stretch[0][0]
    # the first two decisions of the stretch can come before the FIFO backs up
    print(f"stretch {first + 2} {first + STRETCH_FRAMES - 1}")


if __name__ == "__main__":
    main()
