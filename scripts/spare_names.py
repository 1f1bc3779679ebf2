import collections
import re

LEAF = re.compile(r"^spare_([a-z]+[0-9]+)_([a-z0-9]+)$")
REGISTER = re.compile(r"^SDFH")


def split_name(name):
    """The instance path above a cell, and the cell's own name."""
    scope, _, leaf = name.rpartition("/")
    return scope, leaf


def is_spare(name):
    return split_name(name)[1].startswith("spare_")


def is_spare_register(name, master):
    return is_spare(name) and REGISTER.match(master) is not None


class Spares:
    """Spare registers among a design's cells, with the faults of the rule of one register per island."""

    def __init__(self, cells):
        self.registers = set()
        self.faults = []
        members = collections.defaultdict(list)
        for name, master in cells:
            scope, leaf = split_name(name)
            if not leaf.startswith("spare_"):
                continue
            register = REGISTER.match(master) is not None
            if register:
                self.registers.add(name)
            match = LEAF.match(leaf)
            if not match:
                self.faults.append(f"spare cell {name} names no island")
                continue
            island = members[(scope, match.group(1))]
            if register:
                island.append(name)
        self.islands = len(members)

        # ONE REGISTER PER ISLAND
        for (scope, island), registers in sorted(members.items()):
            if len(registers) == 1:
                continue
            where = f"island {island} of {scope}" if scope else f"island {island}"
            detail = f" ({', '.join(sorted(registers))})" if registers else ""
            self.faults.append(f"{where} holds {len(registers)} spare registers{detail}, one expected")
