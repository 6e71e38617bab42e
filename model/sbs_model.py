"""Switching element reference model"""

import functools
import re
from pathlib import Path

LINKS = 8
BEATS = 8
BANKS = 8
TIMESTAMP_MODULUS = 4096
FILL_STOP = 15
STOP_RESERVE = 32
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "sbs_pkg.sv"


def read_slots_per_bank(package=PACKAGE):
    match = re.search(r"SLOTS_PER_BANK\s*=\s*(\d+)\s*;", Path(package).read_text())
    if match is None:
        raise ValueError(f"no SLOTS_PER_BANK in {package}")
    return int(match.group(1))


def older(a, b):
    return 1 <= (b - a) % TIMESTAMP_MODULUS <= 2047


def compare_age(a, b):
    if older(a, b):
        return -1
    if older(b, a):
        return 1
    return 0


def oldest_first(timestamps):
    # Holds only for timestamps that lie within 2047 ticks of each other
    return sorted(timestamps, key=functools.cmp_to_key(compare_age))


def fill_level(occupancy, slots_per_bank):
    slots = BANKS * slots_per_bank
    if occupancy >= slots - STOP_RESERVE:
        return FILL_STOP
    return min(16 * occupancy // slots, FILL_STOP - 1)


def choose_link(mask, fills, queued):
    allowed = [link for link in range(LINKS) if mask >> link & 1]
    if not allowed:
        return None
    return min(allowed, key=lambda link: (16 * fills[link] + queued[link], link))


def idle_latency(ingress, egress, arrival_phase):
    """Cycles from beat 0 on ingress_data to beat 0 on egress_data, by bypass."""
    lookup = 1
    while (arrival_phase + lookup - ingress - 5) % 8:
        lookup += 1
    read_issue = lookup + 4
    while (arrival_phase + read_issue - egress) % 8:
        read_issue += 1
    return read_issue + 5


class Bank:
    """Port-level model of one bank partition, stepped once per cycle."""

    def __init__(self, bank_index, slots_per_bank):
        self.bank_index = bank_index
        self.slots_per_bank = slots_per_bank
        self.cycle = 0
        self.entries = [None] * slots_per_bank
        self.snapshots = []
        self.table_updates = []
        self.candidate_links = []
        self.last_reset = None
        self.sram = {}
        self.pending_reads = []
        self.read_word = None

    def owns(self, slot):
        return slot % BANKS == self.bank_index

    def eligible(self, slot):
        entry = self.entries[slot // BANKS]
        return entry is not None and entry["eligible"]

    def candidate(self, snapshot, link):
        best = None
        for local, entry in enumerate(snapshot):
            if entry is None or not entry["eligible"] or entry["link"] != link:
                continue
            if best is None or older(entry["timestamp"], snapshot[best]["timestamp"]):
                best = local
        if best is None:
            return None
        entry = snapshot[best]
        for other in snapshot:
            if other is not None and other["eligible"] and other["link"] == link \
                    and older(other["timestamp"], entry["timestamp"]):
                raise ValueError(f"link {link}: eligible timestamps lie 2048 or more ticks apart")
        return {"slot": best * BANKS + self.bank_index,
                "timestamp": entry["timestamp"],
                "priority": entry["priority"]}

    def step(self, ports):
        """Apply one cycle of port values and return the outputs expected in that cycle."""
        cycle = self.cycle

        # Update the table from inputs of two cycles ago
        for update in [update for update in self.table_updates if update[0] == cycle - 2]:
            _, kind, slot, fields = update
            if kind == "reset":
                self.entries = [None] * self.slots_per_bank
            elif kind == "header":
                self.entries[slot // BANKS] = dict(fields)
            elif self.entries[slot // BANKS] is not None:
                self.entries[slot // BANKS] = dict(self.entries[slot // BANKS], eligible=False)
        self.table_updates = [update for update in self.table_updates if update[0] > cycle - 2]
        self.snapshots.append(list(self.entries))

        # A registered header finds its slot ineligible, a registered clear finds it eligible
        for _, kind, slot, _ in [update for update in self.table_updates if update[0] == cycle - 1]:
            if kind == "header" and self.eligible(slot):
                raise ValueError(f"cycle {cycle}: header for slot {slot}, which is still eligible")
            if kind == "clear" and not self.eligible(slot):
                raise ValueError(f"cycle {cycle}: clear for slot {slot}, which is not eligible")

        # Queue this cycle's reset, header and clear
        if ports.get("reset"):
            self.table_updates.append((cycle, "reset", None, None))
            self.last_reset = cycle
            self.pending_reads = []
            self.read_word = None
        header = ports.get("header")
        if header is not None and self.owns(header["slot"]):
            fields = {key: header[key] for key in ("timestamp", "link", "priority", "eligible")}
            self.table_updates.append((cycle, "header", header["slot"], fields))
        clear = ports.get("clear")
        if clear is not None and self.owns(clear):
            self.table_updates.append((cycle, "clear", clear, None))

        # Candidate for the link of two cycles ago, from the table of three cycles ago
        self.candidate_links.append(ports.get("candidate_link", 0))
        expected = "unknown"
        settled = self.last_reset is None or cycle > self.last_reset + 6
        if cycle >= 3 and settled:
            expected = self.candidate(self.snapshots[cycle - 3], self.candidate_links[cycle - 2])

        # A read sees every write whose port cycle came before its own
        write = ports.get("write")
        read = ports.get("read")
        if write is not None and write == read:
            raise ValueError(f"cycle {cycle}: read and write of slot {read} on one edge")
        if read is not None:
            self.pending_reads.append((cycle, self.sram.get(read)))
        if write is not None:
            self.sram[write] = cycle
        while self.pending_reads and self.pending_reads[0][0] <= cycle - 3:
            self.read_word = self.pending_reads.pop(0)[1]

        self.cycle += 1
        return {"candidate": expected, "read_word": self.read_word}
