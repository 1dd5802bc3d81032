import sys
from dataclasses import dataclass, field

READ_ORDER = [11, 7, 10, 6, 9, 5, 8, 4, 3, 2, 1, 0]
WINDOW_LIMIT = 5
LATENCY_LIMIT = 26

# Lane pipeline, in cycles after the port A read of a weight
DOUT = 1        # weight and sample DOUT registered next to the SRAM pins
UPDATE = 2      # LMS step added, saturated, registered
MULTIPLY = 3    # applied weight times sample, registered
WRITE_BACK = 3  # port B writes the UPDATE register
ACCUMULATE = 4
LANE_SUM = 5    # fff_sum adds the lanes of each stream
SLICE = 6       # newest feedback, subtraction and slice of both streams
DECISION = 7    # decision word written into dec_fifo

FB_READS = [(source, k) for k in range(1, 7) for source in range(2)]


@dataclass
class Slot:
    tap: int
    stream: int
    antenna: int


@dataclass
class Table:
    lanes: int
    period: int
    slots: list                                 # slots[lane][cycle]
    reads: dict                                 # window position -> read cycle
    first_write: int
    second_write: int                           # also the pop of the frame's second word
    need: dict = field(default_factory=dict)    # window position -> first cycle in a register
    last_use: dict = field(default_factory=dict)
    live: list = field(default_factory=list)    # per cycle, (pass, position) live in a lane
    live_count: list = field(default_factory=list)
    latency: int = 0
    decision_cycle: int = 0


def lane_slots(lanes, lane):
    period = 64 // lanes
    slots = []
    for cycle in range(period):
        if lanes == 4:
            slots.append(Slot(7 - cycle // 2, cycle % 2, lane))
        else:
            # Antennas l and l+2 interleave within each tap, so taps 1 and 0 close the pass
            within = cycle % 4
            slots.append(Slot(7 - cycle // 4, within % 2, lane + 2 * (within // 2)))
    return slots


def build(lanes, read_order=None):
    """Schedule of one pass: slots, delay-line reads and writes, live samples, latency."""
    order = list(read_order or READ_ORDER)
    period = 64 // lanes
    slots = [lane_slots(lanes, lane) for lane in range(lanes)]
    table = Table(lanes, period, slots, {}, 0, period - 1)

    # register need and last use of every window position
    for cycle, slot in enumerate(slots[0]):
        t = slot.tap
        for position, use in ((t, cycle + MULTIPLY), (t + 4, cycle + UPDATE)):
            table.need[position] = min(table.need.get(position, use), use)
            table.last_use[position] = max(table.last_use.get(position, use), use)

    # Reads go as late as the next read and the final write allow, to keep the lane
    # window short. The second sample word leaves the FIFO with the last write.
    busy = {table.second_write}
    limit = table.second_write
    for position in reversed(order):
        cycle = min(table.need[position] - 2, limit - 1)
        while cycle in busy:
            cycle -= 1
        table.reads[position] = cycle
        busy.add(cycle)
        limit = cycle
    first_write = table.reads[order[-4]] - 1 if order == READ_ORDER else period - 2
    while first_write in busy:
        first_write -= 1
    table.first_write = first_write

    # live samples per lane in steady state, passes back to back
    for cycle in range(period):
        live = []
        for back in range(3):
            local = cycle + back * period
            for position in order:
                if table.reads[position] + 2 <= local <= table.last_use[position]:
                    live.append((back, position))
        table.live.append(live)
        table.live_count.append(len(live))

    table.decision_cycle = period - 1 + DECISION
    table.latency = table.decision_cycle - table.second_write
    return table


def check(table):
    """List of broken schedule rules, empty when the schedule holds."""
    faults = []
    period = table.period

    # delay line: one access per cycle, every read in time, within the pass
    cycles = list(table.reads.values()) + [table.first_write, table.second_write]
    if len(set(cycles)) != len(cycles):
        faults.append("delay line accessed twice in one cycle")
    if min(cycles) < 0 or max(cycles) >= period:
        faults.append("delay line access outside the pass, colliding with the next pass")
    for position, cycle in table.reads.items():
        if cycle + 2 > table.need[position]:
            faults.append(f"window position {position} read at {cycle}, needed at {table.need[position]}")
    if max(table.live_count) > WINDOW_LIMIT:
        worst = table.live_count.index(max(table.live_count))
        faults.append(f"{max(table.live_count)} samples live in a lane at cycle {worst}")

    # weight memories: one read and one write per cycle, never the same word
    for lane_slots_of in table.slots:
        reads = {}
        writes = {}
        for cycle, slot in enumerate(lane_slots_of):
            word = (slot.antenna, slot.stream * 8 + slot.tap)
            for back in range(3):
                reads.setdefault(cycle + back * period, []).append(word)
                writes.setdefault(cycle + back * period + WRITE_BACK, []).append(word)
        words = [(s.antenna, s.stream * 8 + s.tap) for s in lane_slots_of]
        if len(set(words)) != len(words):
            faults.append("a feedforward word is read twice in one pass")
        for cycle in range(period, 2 * period):
            for kind, access in (("read", reads), ("write", writes)):
                memories = [word[0] for word in access.get(cycle, [])]
                if len(set(memories)) != len(memories):
                    faults.append(f"two {kind}s of one weight memory at cycle {cycle - period}")
            if set(reads.get(cycle, [])) & set(writes.get(cycle, [])):
                faults.append(f"ports A and B address one word at cycle {cycle - period}")
    if WRITE_BACK >= period:
        faults.append("write-back lands after the next read of its word")

    # feedback filter and loop timing
    if len(FB_READS) + WRITE_BACK + 1 > period + SLICE:
        faults.append("older feedback terms late for the slicer")
    if period - 1 + DECISION > 2 * period:
        faults.append("error signs of symbol n-2 late for the pass of symbol n")
    if table.latency > LATENCY_LIMIT:
        faults.append(f"latency {table.latency} over {LATENCY_LIMIT}")
    return faults


def delay_op(table, cycle):
    if cycle == table.first_write:
        return "W0"
    if cycle == table.second_write:
        return "W1 pop1"
    for position, read in table.reads.items():
        if read == cycle:
            return f"R{position}"
    return ""


def render(table):
    period = table.period
    lines = [f"LANES = {table.lanes}, pass {period} cycles, "
             f"weight addresses as offsets from link*16, (x) = previous pass"]
    header = ["cyc", "dly", *(f"lane{lane} A/B" for lane in range(table.lanes)),
              "wfb A/B", "taps", "live in lane 0", "stage"]
    rows = [header]
    for cycle in range(period):
        lane_cells = []
        for lane in range(table.lanes):
            slot = table.slots[lane][cycle]
            cell = f"{slot.antenna}:{slot.stream * 8 + slot.tap:2d}"
            back = table.slots[lane][(cycle - WRITE_BACK) % period]
            back_cell = f"{back.antenna}:{back.stream * 8 + back.tap:2d}"
            if cycle < WRITE_BACK:
                back_cell = f"({back_cell})"
            lane_cells.append(f"{cell} / {back_cell}")

        fb_read = ""
        if cycle < len(FB_READS):
            source, k = FB_READS[cycle]
            fb_read = f"{source * 6 + k - 1:2d}"
        fb_write = ""
        if 0 <= cycle - WRITE_BACK < len(FB_READS):
            source, k = FB_READS[cycle - WRITE_BACK]
            fb_write = f"{source * 6 + k - 1:2d}"

        slot = table.slots[0][cycle]
        taps = f"t{slot.tap} s{slot.stream} a{slot.antenna}"
        live = " ".join(f"({p})" if back else str(p)
                        for back, p in sorted(table.live[cycle], key=lambda x: (-x[0], -x[1])))

        stages = []
        if cycle == 0:
            stages.append("pop0, latch signs and history")
        if cycle + period == period - 1 + LANE_SUM:
            stages.append("(sum)")
        if cycle + period == period - 1 + SLICE:
            stages.append("(slice)")
        if cycle + period == table.decision_cycle:
            stages.append("(decision)")
        rows.append([str(cycle), delay_op(table, cycle), *lane_cells,
                     f"{fb_read or '-'} / {fb_write or '-'}", taps, live, ", ".join(stages)])

    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(f"decision written at cycle {table.decision_cycle} after pass start, "
                 f"{table.latency} cycles after the second sample word leaves the FIFO")
    lines.append(f"most samples live in a lane: {max(table.live_count)}")
    lines.append("window positions offset and offset+1 hold the frame's own samples and bypass the SRAM:"
                 " word 0 leaves the FIFO at cycle 0, word 1 is read at the FIFO head and leaves with W1")
    return "\n".join(lines)


def main():
    failed = False
    for lanes in (4, 2):
        table = build(lanes)
        print(render(table))
        faults = check(table)
        for fault in faults:
            print("FAULT", fault)
        print("schedule rules:", "FAIL" if faults else "pass")
        print()
        failed |= bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
