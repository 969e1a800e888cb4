"""The name pattern of the flow's spare cells (flow/common/spares.tcl), shared by the checks that leave them out."""

# Spare cells are named spare_g<group>_<role>. Every input is tied low through the group's tie cell and every output
# is open, so a spare flop is on no scan chain, never clocks, is never reset and holds an unknown state that nothing
# reads.
SPARE_PREFIX = "spare_"


def is_spare(name):
    """True for a spare cell's instance name, with or without the netlist's escape"""
    return name.lstrip("\\").startswith(SPARE_PREFIX)
