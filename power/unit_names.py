import re

REPAIR = re.compile(r"^(load_slew|rebuffer|fanout|input|output|hold|remap|max_cap|split|wire|place)\d+$")
FILL = re.compile(r"^(FILLER|ANTENNA|TAP|PHY|DECAP)_")


def unit_of(name, cell, group):
    if group == "clock":
        kind = "clock gates" if "slgcp" in cell else "clock buffers"
        return f"{kind} {cell}"
    if name.startswith("spare_"):
        return "spare cells"
    if REPAIR.match(name):
        return "repair and port buffers"
    if FILL.match(name):
        return "fill and antenna cells"
    match = re.match(r"^g_lane\[(\d+)\]\.u_lane\.(.*)$", name)
    if match:
        lane, rest = match.groups()
        if group == "macro":
            return f"lane {lane} SRAMs"
        if rest.startswith("u_line_buffer."):
            return f"lane {lane} line buffer"
        if rest.startswith("capture_bank"):
            return f"lane {lane} SRAM capture rows"
        return f"lane {lane} pipeline"
    if name.startswith("u_reg_port.") or re.match(r"^u_(core|reg)_reset_sync\.", name):
        return "register port and reset synchronizers"
    if re.match(r"^(core_reset|accept|accept_inverted)_tree_", name):
        return "reset and accept trees"
    for unit in ("u_regs", "u_input", "u_output", "u_control"):
        if name.startswith(unit + "."):
            return unit
    if name.startswith("scan_lockup"):
        return "scan lockup latch"
    if re.match(r"^_\d+_$", name):
        return "unnamed logic"
    return None
