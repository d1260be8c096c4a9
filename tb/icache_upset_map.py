# -----------------------------------------------------------------------------
# icache_upset_map.py : upset bench targets mapped onto a netlist's flops
# -----------------------------------------------------------------------------
"""Writes the netlist flips of the upset bench.

Two kinds of netlist are read. A mapped netlist keeps each flop as a cell
named after its register bit (``P.copy0_q[3]$_DFF_PP0_``), and a flop is
flipped through the cell model's state variable IQ. A generic netlist, as
the mutant runs of sign-off build, names no register: a copy of a
triplicated register or of a synchronizer is then found at its voter's pins
(u_pair A and B, u_third B1 for copies 0, 1 and 2), stage 1 of a
synchronizer as the data of its stage 2, and each is flipped as bits of the
variable that holds it.

Output, in the folder given: icache_upset_netlist.svh (case items of the
bench's flip task), icache_upset_netlist_group.svh (delivery register data
bits), icache_upset_netlist_state.svh (replacement state bits) and
upset_map.txt, which lists every flop used and every part not found.

The map exits with status 1 when a listed target has a copy or stage with no
flop in the netlist, and when the netlist holds register copies or
synchronizer stages of an owner that the list leaves out, so that neither
reaches the simulation.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DATA_LSB = 26
DATA_BITS = 128
PIPES = 2
SETS_PER_PIPE = 128
GROUP_SETS = 16

COPY_NAME = re.compile(r"^(.*)\.(copy[012]_q|stage[12]_q)$")
TARGET_LINE = re.compile(r"^`UPSET_(REG|SYNC|RESET)\(\s*(\d+),\s*(\d),\s*([^)\s]+)\s*\)")
CELL_FLOP = re.compile(r"^\s*sg13g2_s?df\w*\s+\\(\S+)\s")
BIT_NAME = re.compile(r"^(.*?)(\[(\d+)\])?\$_[A-Z0-9_]+_$")


def read_targets(path):
    targets = []
    for line in Path(path).read_text().splitlines():
        match = TARGET_LINE.match(line)
        if match:
            kind, index, clock, name = match.groups()
            targets.append((int(index), kind, int(clock), name))
    if not targets:
        sys.exit(f"no targets in {path}")
    return targets


def escaped(name):
    return "u_bench.dut.\\" + name + " "


# -----------------------------------------------------------------------------
# Mapped netlist
# -----------------------------------------------------------------------------
class CellNetlist:
    def __init__(self, text):
        # register name without bit -> {bit: cell}
        self.registers = defaultdict(dict)
        for line in text.splitlines():
            match = CELL_FLOP.match(line)
            if not match:
                continue
            cell = match.group(1)
            bits = BIT_NAME.match(cell)
            if not bits:
                continue
            register, _, bit = bits.groups()
            self.registers[register][int(bit) if bit is not None else 0] = cell

    def flips(self, register, only=None):
        cells = self.registers.get(register, {})
        if only is not None:
            cells = {only: cells[only]} if only in cells else {}
        return [f"`UPSET_CELL({escaped(cells[bit])}.IQ)" for bit in sorted(cells)], \
               [cells[bit] for bit in sorted(cells)]


# -----------------------------------------------------------------------------
# Generic netlist
# -----------------------------------------------------------------------------
REG_DECL = re.compile(r"^\s*reg\s+(\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;")
CELL_PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
NET_BIT = re.compile(r"^\s*(\w+)(\[(\d+)\])?\s*$")
ALIAS = re.compile(r"^\s*assign\s+(\w+)\s*=\s*(\w+(\[\d+\])?)\s*;")
# A mutant of sign-off's draw sits between a flop and its reader as
# NET op SELECT[n]; with another mutant chosen it passes NET
MUTANT = re.compile(r"^\s*assign\s+(\w+)\s*=\s*(\w+(\[\d+\])?)\s*(\^|\||&)\s*~?\(?\s*(\w+)\[\d+\]\s*\)?\s*;")
LOAD = re.compile(r"^\s*else\s+(\w+)\s*<=\s*(\w+(\[\d+\])?)\s*;")


class GenericNetlist:
    def __init__(self, text):
        self.widths = {}
        self.aliases = {}
        self.loads = {}
        self.voters = defaultdict(dict)
        select = re.search(r"signoff_select\s+\w+\s*\(\s*\.on\((\w+)\)", text)
        self.select = select.group(1) if select else None
        lines = text.splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            declaration = REG_DECL.match(line)
            if declaration:
                name = declaration.group(4).strip()
                width = int(declaration.group(2)) + 1 if declaration.group(2) else 1
                self.widths[name] = width
            alias = ALIAS.match(line) or MUTANT.match(line)
            if alias and (alias.re is ALIAS or alias.group(5) == self.select):
                self.aliases[alias.group(1)] = alias.group(2)
            load = LOAD.match(line)
            if load:
                self.loads[load.group(1)] = load.group(2)
            cell = re.match(r"^\s*sg13g2_(nand2|o21ai)_1\s+\\(\S+)\.u_voter\.g_bit\[(\d+)\]\.u_(pair|third)\s", line)
            if cell:
                body = line
                while ");" not in body:
                    index += 1
                    body += lines[index]
                pins = dict(CELL_PIN.findall(body))
                owner, bit, part = cell.group(2), int(cell.group(3)), cell.group(4)
                if part == "pair":
                    self.voters[owner].setdefault(bit, {}).update({0: pins.get("A"), 1: pins.get("B")})
                else:
                    self.voters[owner].setdefault(bit, {}).update({2: pins.get("B1")})
            index += 1

    def resolve(self, net):
        """Variable and bit holding a net, or None."""
        for _ in range(8):
            match = NET_BIT.match(net or "")
            if not match:
                return None
            name, _, bit = match.groups()
            if name in self.widths:
                return name, int(bit) if bit is not None else 0
            if bit is None and name in self.aliases:
                net = self.aliases[name]
                continue
            return None
        return None

    def copy_bits(self, owner, copy):
        bits = []
        for bit in sorted(self.voters.get(owner, {})):
            bits.append(self.resolve(self.voters[owner][bit].get(copy)))
        return bits

    def deposits(self, bits):
        masks = defaultdict(int)
        for name, bit in bits:
            masks[name] |= 1 << bit
        lines = []
        for name in sorted(masks):
            width = self.widths[name]
            lines.append(f"`UPSET_DEPOSIT(u_bench.dut.{name}, FLIP_BITS'({width}'h{masks[name]:x}))")
        return lines, [f"{name} mask {masks[name]:#x}" for name in sorted(masks)]


# -----------------------------------------------------------------------------
# Items
# -----------------------------------------------------------------------------
def item(label, statements):
    if not statements:
        return [f"        {label}: `UPSET_UNMAPPED"]
    return [f"        {label}: begin"] + [f"          {s}" for s in statements] + ["        end"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    targets = read_targets(arguments.targets)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    mapped = "$_DFF" in text
    netlist = CellNetlist(text) if mapped else GenericNetlist(text)
    report = [f"netlist {arguments.netlist}", f"style {'mapped cells' if mapped else 'generic'}"]
    unmapped = []

    # Flip task
    flip = []
    for index, kind, _, name in targets:
        arms = []
        for copy in range(3):
            for stage in ((2,) if kind == "REG" else (1, 2)):
                if mapped:
                    # one-bit synchronizers: the copy is the bit of stageN_q
                    if kind == "REG":
                        statements, used = netlist.flips(f"{name}.copy{copy}_q")
                    else:
                        statements, used = netlist.flips(f"{name}.stage{stage}_q", copy)
                else:
                    bits = netlist.copy_bits(name, copy)
                    if kind != "REG" and stage == 1:
                        bits = [netlist.resolve(netlist.loads.get(b[0])) if b else None for b in bits]
                    if not bits or None in bits:
                        statements, used = [], []
                    else:
                        statements, used = netlist.deposits(bits)
                label = copy if kind == "REG" else 3 * stage + copy
                what = f"{name} copy {copy}" + ("" if kind == "REG" else f" stage {stage}")
                if statements:
                    report.append(f"{what}: {len(used)} {'flops' if mapped else 'variables'}: " + ", ".join(used))
                else:
                    unmapped.append(what)
                arms += item(label, statements)
        selector = "copy" if kind == "REG" else "3 * stage + copy"
        flip += [f"      {index}: case ({selector})"] + arms + ["        default: `UPSET_UNMAPPED", "      endcase"]
    (out / "icache_upset_netlist.svh").write_text("\n".join(flip) + "\n")

    # Delivery register data bits
    group = []
    for port in range(4):
        arms = []
        for bit in range(DATA_BITS):
            if mapped:
                cells = netlist.registers.get(f"g_port[{port}].u_fetch_port.out_group", {})
                cell = cells.get(DATA_LSB + bit)
                statements = [f"`UPSET_CELL({escaped(cell)}.IQ)"] if cell else []
            else:
                variable = f"fetch{port}_rsp_data"
                statements = [] if variable not in netlist.widths else \
                    [f"`UPSET_DEPOSIT(u_bench.dut.{variable}, FLIP_BITS'(1) << {bit})"]
            if not statements:
                unmapped.append(f"port {port} delivery register data bit {bit}")
            arms += item(bit, statements)
        group += [f"      {port}: case (data_bit)"] + arms + ["        default: `UPSET_UNMAPPED", "      endcase"]
    (out / "icache_upset_netlist_group.svh").write_text("\n".join(group) + "\n")
    report.append("delivery registers: " + ("cells out_group[26 + bit]" if mapped else "variables fetchN_rsp_data"))

    # Replacement state bits
    state = []
    state_found = 0
    for pipe in range(PIPES):
        for index in range(SETS_PER_PIPE):
            set_number = 2 * index + pipe
            for bit in range(4):
                statements = []
                if mapped:
                    register = (f"g_pipe[{pipe}].u_tag_pipe.u_replacement.g_group[{index // GROUP_SETS}]"
                                f".g_set[{index % GROUP_SETS}].state_q")
                    cell = netlist.registers.get(register, {}).get(bit)
                    if cell:
                        statements = [f"`UPSET_CELL({escaped(cell)}.IQ)"]
                        state_found += 1
                if statements:
                    state += item(4 * set_number + bit, statements)
    (out / "icache_upset_netlist_state.svh").write_text("\n".join(state) + "\n")
    if state_found == 0:
        unmapped.append("replacement state (every set)")
    report.append(f"replacement state: {state_found} of {PIPES * SETS_PER_PIPE * 4} bits")

    # Owners of register copies and synchronizer stages left out of the list
    listed = {name for _, _, _, name in targets}
    if mapped:
        owners = {match.group(1) for match in map(COPY_NAME.match, netlist.registers) if match}
    else:
        owners = set(netlist.voters)
    unlisted = sorted(owners - listed)

    report.append(f"not found: {len(unmapped)}")
    report += [f"  {what}" for what in unmapped]
    report.append(f"in the netlist, not listed: {len(unlisted)}")
    report += [f"  {owner}" for owner in unlisted]
    (out / "upset_map.txt").write_text("\n".join(report) + "\n")
    print(f"upset map: {len(targets)} targets, {len(owners)} owners in the netlist, "
          f"{len(unmapped)} parts not found, {len(unlisted)} not listed, {out / 'upset_map.txt'}")

    # Targets first: a register or synchronizer part not found, or not listed
    absent = [what for what in unmapped if not what.startswith(("port ", "replacement "))]
    for what in absent:
        print(f"upset map FAIL: listed target part not in the netlist: {what}")
    for owner in unlisted:
        print(f"upset map FAIL: netlist register not in the target list: {owner}")
    if absent or unlisted:
        sys.exit(1)


if __name__ == "__main__":
    main()
