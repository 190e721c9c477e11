# Spare cell names

import re

# Slot of each spare in a group, and its master
SLOTS = {
    "inv_0": "sg13g2_inv_1",
    "inv_1": "sg13g2_inv_1",
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1",
    "delay": "sg13g2_dlygate4sd3_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "buf4": "sg13g2_buf_4",
    "flop_0": "sg13g2_sdfrbpq_1",
    "flop_1": "sg13g2_sdfrbpq_1",
    "tie_0": "sg13g2_tielo",
    "tie_1": "sg13g2_tielo",
    "tie_2": "sg13g2_tielo",
    "tie_3": "sg13g2_tielo",
}
FLOP_SLOTS = ("flop_0", "flop_1")
TIE_SLOTS = ("tie_0", "tie_1", "tie_2", "tie_3")

PREFIX = "spare_"

# The names as patterns that Tcl and Python read alike
PATTERN = r"^spare_g([0-9][0-9]+)_(" + "|".join(SLOTS) + r")$"
FLOP_PATTERN = r"^spare_g[0-9][0-9]+_flop_[01]$"
NAME = re.compile(PATTERN)
FLOP_MASTER = SLOTS["flop_0"]


def slot_of(name):
    """Group number as written and slot of a spare's instance name, or None."""
    match = NAME.match(name)
    if match is None:
        return None
    return match.group(1), match.group(2)


def tie_net(group, slot):
    """Net of a group's tie cell: a tie drives at most eight inputs, the Liberty fanout limit."""
    return f"spare_g{group}_lo_{slot[-1]}"


def is_spare_flop(name, master):
    """True for a spare flop by both its name and its master."""
    found = slot_of(name)
    return found is not None and found[1] in FLOP_SLOTS and master == FLOP_MASTER
