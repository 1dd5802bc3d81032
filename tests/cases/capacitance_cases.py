#!/usr/bin/env python3
"""Writes signoff reports for the capacitance row check's tests into the folder given: the two pad pins
alone (good), a third pin over its limit at fast (third_pin, the text of a run on a routed database before
the ECO stages), another pin named in place of a pad pin (other_pin), an item missing (missing) and an
item text that the check cannot read (unread)."""

import json
import os
import sys

MODES = ["func", "shift", "capture"]
CORNERS = {"slow_1p08V_125C": "1.025e+04", "typ_1p20V_25C": "1.024e+04", "fast_1p32V_m40C": "1.024e+04"}
REASON = "the pad pins of tdo and spi_miso carry 10.25 pF beyond their tri-state pads' tables"


def items(text_of):
    found = []
    for mode in MODES:
        for corner, value in CORNERS.items():
            text = text_of(mode, corner, value)
            if text is not None:
                found.append({"name": f"capacitance/{mode}/{corner}", "status": "fail", "text": text,
                              "pending": REASON})
    found.append({"name": "port_buffers", "status": "pass", "text": "0 ports meet logic with no buffer or pad between"})
    return found


def pads(count, value):
    return (f"{count} pins over; worst u_pad_spi_miso/pad {value} fF (at most 1e+04), "
            f"u_pad_tdo/pad {value} fF (at most 1e+04)")


CASES = {
    "good": lambda mode, corner, value: pads(2, value),
    "third_pin": lambda mode, corner, value: pads(3 if corner.startswith("fast") else 2, value),
    "other_pin": lambda mode, corner, value: pads(2, value) if mode != "shift" else (
        f"2 pins over; worst u_pad_tdo/pad {value} fF (at most 1e+04), "
        "u_core.g_wff[1].u_wff.u_macro/A_DOUT[0] 65.99 fF (at most 64)"),
    "missing": lambda mode, corner, value: None if (mode, corner) == ("capture", "typ_1p20V_25C") else pads(2, value),
    "unread": lambda mode, corner, value: pads(2, value) if mode != "func" else "capacitance over on two pins",
}

folder = sys.argv[1]
for case, text_of in CASES.items():
    os.makedirs(os.path.join(folder, case), exist_ok=True)
    report = {"name": "dfe_chip", "checks": {"electrical": {"status": "fail", "items": items(text_of)}}}
    with open(os.path.join(folder, case, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
