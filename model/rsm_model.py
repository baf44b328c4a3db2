#!/usr/bin/env python3
# RSM reference model

import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CELLS = 6
NARROWBANDS = 16
SLOTS = 64
SUBFRAME_WRAP = 10240
SYMBOLS = 14
BEATS = 18
RES_PER_SYMBOL = 72
MAX_CODEWORD_BITS = 2048

QPSK_LEVEL = 11585
QAM16_INNER = 5181
QAM16_OUTER = 15543

CRS_SYMBOLS = (0, 4, 7, 11)
DMRS_SYMBOLS = (5, 6, 12, 13)
DMRS_SUBCARRIERS = (1, 6, 11)
SYNC_SYMBOLS = (5, 6)
PBCH_SYMBOLS = (7, 8, 9, 10)

GOLD_OFFSET = 1600
MAX_DL_PRBS = 110
GOLD_LENGTH = 2 * 3 * MAX_DL_PRBS * len(DMRS_SYMBOLS)

TYPE_SUBFRAME = 1
TYPE_GRANT = 2
TYPE_CELL = 3
TYPE_UE = 4
TYPE_RESERVE = 5
PACKET_WORDS = {TYPE_SUBFRAME: 1, TYPE_GRANT: 1, TYPE_CELL: 1, TYPE_UE: 2}
FINAL_PACKET_WORDS = {**PACKET_WORDS, TYPE_RESERVE: 1}
ALL_SYMBOLS = (1 << SYMBOLS) - 1


class ModelError(Exception):
    pass


def window_entries(path=ROOT / "rtl" / "rsm.sv"):
    text = Path(path).read_text()
    match = re.search(r"parameter\s+int\s+WINDOW_ENTRIES\s*=\s*(\d+)", text)
    if match is None:
        raise SystemExit(f"{path}: no line 'parameter int WINDOW_ENTRIES = <n>' found")
    return int(match.group(1))


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# Gold sequences

def lfsr_sequences(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(length - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return x1, x2


_gold_cache = {}


def gold(c_init):
    sequence = _gold_cache.get(c_init)
    if sequence is None:
        x1, x2 = lfsr_sequences(c_init, GOLD_OFFSET + GOLD_LENGTH)
        sequence = [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(GOLD_LENGTH)]
        _gold_cache[c_init] = sequence
    return sequence


def scrambling_init(rnti, n_abs, blk_len, cell_id):
    block_start = n_abs & ~((1 << blk_len) - 1)
    return rnti * 2**14 + (block_start % 10) * 2**9 + cell_id


def dmrs_init(n_abs, cell_id):
    return ((n_abs % 10) + 1) * (2 * cell_id + 1) * 2**16


# Resource grid

def re_kind(nb, subframe, symbol, subcarrier, cell_id, prb_start, prb_num):
    prb = subcarrier // 12
    if not prb_start <= prb < prb_start + prb_num:
        return "zero"
    if symbol in CRS_SYMBOLS and subcarrier % 3 == cell_id % 3:
        return "zero"
    in_sync_prbs = (nb == 7 and prb >= 3) or (nb == 8 and prb <= 2)
    if in_sync_prbs and symbol in SYNC_SYMBOLS and subframe in (0, 5):
        return "zero"
    if in_sync_prbs and symbol in PBCH_SYMBOLS and subframe == 0:
        return "zero"
    if symbol in DMRS_SYMBOLS and subcarrier % 12 in DMRS_SUBCARRIERS:
        return "dmrs"
    return "data"


def data_res_per_prb(start_sym):
    count = 0
    for symbol in range(start_sym, SYMBOLS):
        count += 12
        if symbol in CRS_SYMBOLS:
            count -= 4
        if symbol in DMRS_SYMBOLS:
            count -= 3
    return count


def needed_bits(ue):
    return ue.prb_num * data_res_per_prb(ue.start_sym) * (4 if ue.qam16 else 2)


def modulate(values, qam16):
    if qam16:
        b0, b1, b2, b3 = values
        i = (1 - 2 * b0) * (QAM16_OUTER if b2 else QAM16_INNER)
        q = (1 - 2 * b1) * (QAM16_OUTER if b3 else QAM16_INNER)
        return i, q
    b0, b1 = values
    return (1 - 2 * b0) * QPSK_LEVEL, (1 - 2 * b1) * QPSK_LEVEL


def pack_beat(res):
    value = 0
    for k, (i, q) in enumerate(res):
        value |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * k)
    return value


def make_tag(cell, nb, n_abs, symbol, beat):
    return (cell << 27) | (nb << 23) | (n_abs << 9) | (symbol << 5) | beat


# State

@dataclass
class CellSettings:
    cell_id: int = 0
    hop_offset: int = 0
    hop_four: int = 0
    hop_int: int = 0
    blk_len: int = 0
    invalid: int = 0


@dataclass
class Reservation:
    period: int = 10
    subframes: int = 0
    symbols: int = 0

    def reserved_symbols(self, n_abs):
        return self.symbols if (self.subframes >> (n_abs % self.period)) & 1 else 0


def fully_reserved(reserved_symbols, start_sym):
    # Every symbol that a timeline can send, start_sym to 13, is reserved
    wanted = ALL_SYMBOLS & ~((1 << start_sym) - 1)
    return reserved_symbols & wanted == wanted


@dataclass(frozen=True)
class UeSettings:
    reps: int
    nb: int
    hop_en: int
    qam16: int
    start_sym: int
    rnti: int
    prb_start: int
    prb_num: int


@dataclass
class Codeword:
    slot: int
    length: int
    data: list
    valid: bool

    def bit(self, index):
        return (self.data[index // 64] >> (index % 64)) & 1


@dataclass
class Entry:
    index: int
    cell: int
    ue_index: int
    slot: int
    start: int
    ue: UeSettings
    active: bool = False
    bound: bool = False
    discarded: bool = False
    ended: bool = False
    count: int = 0
    previous_nb: int = None


@dataclass
class Slot:
    codeword: Codeword = None
    bound_entry: int = None


@dataclass
class Beat:
    tag: int
    data: int
    last: bool


@dataclass
class Outcome:
    entry: int
    ue: int
    slot: int
    nb: int
    state: str
    retune: bool
    count: int
    ended: bool
    symbols: tuple = ()


@dataclass
class Result:
    kind: str
    beats: list = field(default_factory=list)
    outcomes: dict = field(default_factory=dict)
    entry: int = None


class RsmModel:
    # final=True models the final revision, which reads type 5 as a RESERVE packet
    def __init__(self, entries=None, final=False):
        self.entries = window_entries() if entries is None else entries
        self.final = final
        self.ue_settings = {}
        self.pending = []
        self.reset_core_state()

    def reset_core_state(self):
        self.cells = [CellSettings() for _ in range(CELLS)]
        self.reservations = [Reservation() for _ in range(CELLS)]
        self.window = [None] * self.entries
        self.slots = [Slot() for _ in range(SLOTS)]

    # Command packets

    def command(self, words):
        packet_type = bits(words[0], 63, 60)
        needed = (FINAL_PACKET_WORDS if self.final else PACKET_WORDS).get(packet_type)
        if needed is None:
            return Result("unknown")
        if len(words) < needed:
            return Result("short")
        handler = {
            TYPE_SUBFRAME: self._subframe_packet,
            TYPE_GRANT: self._grant_packet,
            TYPE_CELL: self._cell_packet,
            TYPE_UE: self._ue_packet,
            TYPE_RESERVE: self._reserve_packet,
        }[packet_type]
        return handler(words)

    def _cell_packet(self, words):
        word = words[0]
        cell = bits(word, 58, 56)
        cell_id = bits(word, 40, 32)
        if cell_id > 503:
            raise ModelError(f"CELL packet out of range (cell {cell}, cell_id {cell_id})")

        # Ignore cells 6 and 7, since no timeline can use them
        if cell >= CELLS:
            return Result("cell")
        self.cells[cell] = CellSettings(
            cell_id=cell_id,
            hop_offset=bits(word, 27, 24),
            hop_four=bits(word, 20, 20),
            hop_int=bits(word, 17, 16),
            blk_len=bits(word, 13, 12),
            invalid=bits(word, 9, 0),
        )
        return Result("cell")

    def _reserve_packet(self, words):
        word = words[0]
        cell = bits(word, 58, 56)
        if cell >= CELLS:
            return Result("reserve")
        self.reservations[cell] = Reservation(
            period=40 if bits(word, 40, 40) else 10,
            subframes=bits(word, 39, 0),
            symbols=bits(word, 55, 42),
        )
        return Result("reserve")

    def _ue_packet(self, words):
        first, second = words[0], words[1]
        index = bits(first, 55, 48)
        self.ue_settings[index] = UeSettings(
            reps=bits(first, 43, 32),
            nb=bits(first, 23, 20),
            hop_en=bits(first, 16, 16),
            qam16=bits(first, 12, 12),
            start_sym=bits(first, 10, 8),
            rnti=bits(second, 15, 0),
            prb_start=bits(second, 26, 24),
            prb_num=bits(second, 30, 28),
        )
        return Result("ue")

    def _grant_packet(self, words):
        word = words[0]
        cell = bits(word, 58, 56)
        ue_index = bits(word, 55, 48)
        slot = bits(word, 45, 40)
        start = bits(word, 13, 0)
        if cell >= CELLS or start >= SUBFRAME_WRAP:
            raise ModelError(f"GRANT out of range (cell {cell}, start {start})")
        ue = self.ue_settings.get(ue_index)
        if ue is None:
            raise ModelError(f"GRANT for UE {ue_index}, whose settings were never written")
        legal = (1 <= ue.reps <= 2048 and 1 <= ue.start_sym <= 4
                 and 1 <= ue.prb_num and ue.prb_start + ue.prb_num <= 6)
        if not legal:
            raise ModelError(f"GRANT for UE {ue_index} with out-of-range settings {ue}")

        # Take the lowest free entry
        for index, entry in enumerate(self.window):
            if entry is None:
                self.window[index] = Entry(index, cell, ue_index, slot, start, ue)
                return Result("grant", entry=index)
        return Result("grant")

    def _subframe_packet(self, words):
        word = words[0]
        cell = bits(word, 58, 56)
        n_abs = bits(word, 13, 0)
        if n_abs >= SUBFRAME_WRAP:
            raise ModelError(f"SUBFRAME out of range (cell {cell}, n_abs {n_abs})")
        if cell >= CELLS:
            return Result("subframe")
        return self.subframe(cell, n_abs)

    # Subframe step

    def hopped_nb(self, entry, settings, n_abs):
        if not entry.ue.hop_en:
            return entry.ue.nb
        hop_set = 4 if settings.hop_four else 2
        hop = (n_abs >> settings.hop_int) % hop_set
        return (entry.ue.nb + hop * settings.hop_offset) % NARROWBANDS

    def subframe(self, cell, n_abs):
        settings = self.cells[cell]
        entries = [entry for entry in self.window if entry is not None and entry.cell == cell]
        result = Result("subframe")

        # Activate entries that start now
        for entry in entries:
            if not entry.active and entry.start == n_abs:
                entry.active = True
        active = [entry for entry in entries if entry.active]

        # Check validity, and the reservation of each timeline from its start_sym
        invalid = (settings.invalid >> (n_abs % 10)) & 1
        reserved_symbols = self.reservations[cell].reserved_symbols(n_abs)
        hidden = {entry.index for entry in active
                  if fully_reserved(reserved_symbols, entry.ue.start_sym)}
        valid = {entry.index for entry in active if not invalid and entry.index not in hidden}

        # Hop
        narrowbands = {entry.index: self.hopped_nb(entry, settings, n_abs) for entry in active}

        # Bind slots and check the fit
        for entry in active:
            if entry.bound:
                continue
            slot = self.slots[entry.slot]
            if slot.codeword is None or slot.bound_entry is not None:
                continue
            if needed_bits(entry.ue) > slot.codeword.length:
                entry.discarded = True
                slot.codeword = None
                continue
            entry.bound = True
            slot.bound_entry = entry.index

        # Claim narrowbands
        winners = {}
        for entry in active:
            if entry.index in valid and entry.bound and not entry.discarded:
                winners.setdefault(narrowbands[entry.index], entry)

        # Count repetitions and find retuning
        retune = {}
        for entry in active:
            if entry.discarded or entry.index not in valid:
                continue
            nb = narrowbands[entry.index]
            retune[entry.index] = entry.previous_nb is not None and entry.previous_nb != nb
            entry.previous_nb = nb
            entry.count += 1
            if entry.count == entry.ue.reps:
                entry.ended = True

        # Build the transmission list
        listed = sorted(winners.values(), key=lambda entry: entry.index)
        symbol_sets = {}
        for entry in listed:
            first = entry.ue.start_sym + (2 if retune[entry.index] else 0)
            symbol_sets[entry.index] = tuple(symbol for symbol in range(first, SYMBOLS)
                                             if not (reserved_symbols >> symbol) & 1)
        result.beats = self._map(cell, n_abs, settings, listed, narrowbands, symbol_sets)

        # Report outcomes
        for entry in entries:
            if entry.discarded:
                state = "discarded"
            elif not entry.active:
                state = "waiting"
            elif invalid:
                state = "invalid"
            elif entry.index in hidden:
                state = "reserved"
            elif not entry.bound:
                state = "unbound"
            elif winners.get(narrowbands[entry.index]) is entry:
                state = "sent"
            else:
                state = "lost"
            result.outcomes[entry.index] = Outcome(
                entry=entry.index, ue=entry.ue_index, slot=entry.slot,
                nb=narrowbands.get(entry.index), state=state,
                retune=retune.get(entry.index, False), count=entry.count,
                ended=entry.ended, symbols=symbol_sets.get(entry.index, ()))

        # Free ended entries and their slots
        for entry in entries:
            if entry.ended or entry.discarded:
                if entry.bound:
                    self.slots[entry.slot] = Slot()
                self.window[entry.index] = None
        return result

    # Mapping

    def _map(self, cell, n_abs, settings, listed, narrowbands, symbol_sets):
        grids = {}
        for entry in listed:
            grids[entry.index] = self._entry_grid(
                entry, settings, n_abs, narrowbands[entry.index], symbol_sets[entry.index])
        beats = []
        for symbol in range(SYMBOLS):
            for entry in listed:
                if symbol not in grids[entry.index]:
                    continue
                res = grids[entry.index][symbol]
                nb = narrowbands[entry.index]
                for beat in range(BEATS):
                    beats.append(Beat(
                        tag=make_tag(cell, nb, n_abs, symbol, beat),
                        data=pack_beat(res[4 * beat:4 * beat + 4]),
                        last=beat == BEATS - 1))
        return beats

    def _entry_grid(self, entry, settings, n_abs, nb, symbols):
        ue = entry.ue
        codeword = self.slots[entry.slot].codeword
        scrambler = gold(scrambling_init(ue.rnti, n_abs, settings.blk_len, settings.cell_id))
        dmrs = gold(dmrs_init(n_abs, settings.cell_id))
        bits_per_re = 4 if ue.qam16 else 2
        position = 0
        grid = {}
        for symbol in symbols:
            res = []
            for subcarrier in range(RES_PER_SYMBOL):
                kind = re_kind(nb, n_abs % 10, symbol, subcarrier, settings.cell_id,
                               ue.prb_start, ue.prb_num)
                if kind == "zero":
                    res.append((0, 0))
                elif kind == "dmrs":
                    # Take the two bits of r(3 l' N_RB^max + 3 n_PRB + m')
                    m = 3 * (subcarrier // 12) + DMRS_SUBCARRIERS.index(subcarrier % 12)
                    r = 3 * MAX_DL_PRBS * DMRS_SYMBOLS.index(symbol) + 3 * (6 * nb + 2) + m
                    d0 = dmrs[2 * r]
                    d1 = dmrs[2 * r + 1]
                    res.append(((1 - 2 * d0) * QPSK_LEVEL, (1 - 2 * d1) * QPSK_LEVEL))
                else:
                    if position + bits_per_re > codeword.length:
                        raise ModelError(f"entry {entry.index} reads past its codeword")
                    values = [codeword.bit(position + k) ^ scrambler[position + k]
                              for k in range(bits_per_re)]
                    position += bits_per_re
                    res.append(modulate(values, ue.qam16))
            grid[symbol] = res
        return grid

    # Codeword stream

    def codeword(self, words):
        header = words[0]
        length = bits(header, 27, 16)
        data = list(words[1:])
        valid = 1 <= length <= MAX_CODEWORD_BITS and len(data) == (length + 63) // 64
        self.pending.append(Codeword(bits(header, 5, 0), length, data, valid))

    def blocked_position(self):
        for position, codeword in enumerate(self.pending):
            if self.slots[codeword.slot].bound_entry is not None:
                return position
        return None

    def sync(self):
        if self.blocked_position() is not None:
            raise ModelError("sync while a codeword header waits for a bound slot")
        for codeword in self.pending:
            self.slots[codeword.slot].codeword = codeword if codeword.valid else None
        self.pending = []

    # Resets

    def reset_core(self):
        # Drop the codeword stalled behind a bound slot, because the coder side discards its tail
        if self.pending:
            if self.blocked_position() != 0:
                raise ModelError("core reset with codewords in flight")
            self.pending.pop(0)
        self.reset_core_state()

    def reset_coder(self, interrupt):
        # Leave a bound slot alone when the cut header was still waiting for it
        if interrupt:
            codeword = self.pending.pop(0)
            if self.slots[codeword.slot].bound_entry is None:
                self.slots[codeword.slot].codeword = None


# Self-check

def self_check(verbose=True):
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, want {want}")
        elif verbose:
            print(f"  ok  {name}")

    if verbose:
        print("rsm_model self-check")

    # Check LFSR start against values worked out by hand
    x1, x2 = lfsr_sequences(1, 64)
    check("x1(31), x1(59), x1(62)", (x1[31], x1[59], x1[62]), (1, 1, 1))
    check("x1(32..58) all zero", sum(x1[32:59]), 0)
    check("x2(31..33) for c_init 1", tuple(x2[31:34]), (1, 0, 0))
    check("x2(59..63) for c_init 1", tuple(x2[59:64]), (1, 1, 1, 1, 0))
    check("c(n) for c_init 0 is x1(n + 1600)", gold(0)[:32],
          lfsr_sequences(0, 1632)[0][1600:1632])

    # Check the 1600-step offset against a jump by matrix powers
    for c_init in (1, 0x12345, (2 * 301 + 1) * 2**16, 2**31 - 1):
        check(f"gold({c_init:#x}) against jump", gold(c_init)[:64], _gold_by_jump(c_init, 64))

    # Check linearity of the sequence in c_init
    a, b = 0x2A5F3, 0x6B1
    combined = [p ^ q ^ r for p, q, r in zip(gold(a), gold(b), gold(0))]
    check("c(a) ^ c(b) ^ c(0) = c(a ^ b)", combined[:200], gold(a ^ b)[:200])

    # Check data REs per PRB and the 16QAM limit
    check("data REs per PRB", [data_res_per_prb(s) for s in (1, 2, 3, 4)], [132, 120, 108, 96])
    for start_sym in (1, 2, 3, 4):
        counted = sum(re_kind(3, 1, symbol, k, 0, 0, 1) == "data"
                      for symbol in range(start_sym, SYMBOLS) for k in range(12))
        check(f"grid data REs, start_sym {start_sym}", counted, data_res_per_prb(start_sym))
    limits = []
    for start_sym in (1, 2, 3, 4):
        fitting = [prbs for prbs in range(1, 7)
                   if prbs * data_res_per_prb(start_sym) * 4 <= MAX_CODEWORD_BITS]
        limits.append(max(fitting))
    check("16QAM PRB limit", limits, [3, 4, 4, 5])
    check("QPSK 6 PRB bits", [6 * data_res_per_prb(s) * 2 for s in (1, 2, 3, 4)],
          [1584, 1440, 1296, 1152])

    # Check sync and PBCH zeroing
    check("PSS REs zero in nb 7", re_kind(7, 0, 5, 40, 1, 0, 6), "zero")
    check("PSS REs zero in nb 8", re_kind(8, 5, 6, 30, 1, 0, 6), "zero")
    check("nb 8 PRB 3 carries DMRS", re_kind(8, 5, 6, 37, 1, 0, 6), "dmrs")
    check("PBCH only in subframe 0", re_kind(7, 5, 8, 40, 1, 0, 6), "data")

    # Check constellation and packing
    check("QPSK 00", modulate((0, 0), False), (11585, 11585))
    check("16QAM 1011", modulate((1, 0, 1, 1), True), (-15543, 15543))
    check("pack RE 0", pack_beat([(-11585, 11585), (0, 0), (0, 0), (0, 0)]), 0xD2BF2D41)
    check("tag", make_tag(5, 15, 10239, 13, 17), 0x2FCFFFB1)
    check("scrambling c_init", scrambling_init(0xFFFF, 10239, 3, 503),
          0xFFFF * 2**14 + (10232 % 10) * 2**9 + 503)

    # Check the reservation pattern over both periods and the RESERVE fields
    pattern = Reservation(period=40, subframes=(1 << 39) | (1 << 7), symbols=0x60)
    check("period 40 across the wrap", [pattern.reserved_symbols(n) for n in (10239, 0, 7, 17, 47)],
          [0x60, 0, 0x60, 0, 0x60])
    check("period 10 ignores bits 39:10", Reservation(10, (1 << 12) | (1 << 2), 5).reserved_symbols(12), 5)
    check("period 10 repeats in each frame of 40",
          [Reservation(10, 1, 7).reserved_symbols(n) for n in (10, 20, 30, 11)], [7, 7, 7, 0])
    check("fully reserved from start_sym", [fully_reserved(0x3FFE, s) for s in (1, 2, 3, 4)],
          [True] * 4)
    check("partially reserved below start_sym", [fully_reserved(0x3FF0, s) for s in (1, 2, 3, 4)],
          [False, False, False, True])
    check("symbol 0 alone reserves nothing sent", fully_reserved(1, 1), False)
    final = RsmModel(entries=4, final=True)
    final.command([(TYPE_RESERVE << 60) | (2 << 56) | (ALL_SYMBOLS << 42) | (1 << 40) | (1 << 33)])
    check("RESERVE fields", final.reservations[2], Reservation(40, 1 << 33, ALL_SYMBOLS))
    check("type 5 unknown in the base", RsmModel(entries=4).command([TYPE_RESERVE << 60]).kind, "unknown")

    if failures:
        for failure in failures:
            print(f"  FAIL {failure}")
        raise SystemExit(f"rsm_model self-check failed ({len(failures)} of the checks)")
    if verbose:
        print("rsm_model self-check passed")


def _gold_by_jump(c_init, length):
    # Step both registers with GF(2) matrix powers instead of bit by bit
    def step_matrix(taps):
        rows = [1 << (i + 1) for i in range(30)]
        feedback = 0
        for tap in taps:
            feedback |= 1 << tap
        return rows + [feedback]

    def apply(matrix, state):
        result = 0
        for i, row in enumerate(matrix):
            result |= (bin(row & state).count("1") & 1) << i
        return result

    def multiply(left, right):
        return [apply_row(row, right) for row in left]

    def apply_row(row, matrix):
        value = 0
        for j in range(31):
            if (row >> j) & 1:
                value ^= matrix[j]
        return value

    def power(matrix, exponent):
        result = [1 << i for i in range(31)]
        while exponent:
            if exponent & 1:
                result = multiply(result, matrix)
            matrix = multiply(matrix, matrix)
            exponent >>= 1
        return result

    jump1 = power(step_matrix((0, 3)), 1600)
    jump2 = power(step_matrix((0, 1, 2, 3)), 1600)
    state1 = apply(jump1, 1)
    state2 = apply(jump2, c_init)
    sequence = []
    for _ in range(length):
        sequence.append((state1 ^ state2) & 1)
        state1 = (state1 >> 1) | ((((state1 >> 3) ^ state1) & 1) << 30)
        state2 = (state2 >> 1) | ((((state2 >> 3) ^ (state2 >> 2) ^ (state2 >> 1) ^ state2) & 1) << 30)
    return sequence


if __name__ == "__main__":
    self_check()
    sys.exit(0)
