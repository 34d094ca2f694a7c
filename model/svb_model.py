"""rhubarb-svb reference model"""

import copy
from dataclasses import dataclass, field

# Sizes
TILE_ROWS = 2
NODES = 8 * TILE_ROWS
TILES = 8
LANES = 16
BANK_WORDS = 256

# Stream fields
MODE_PROJECTION = 0
MODE_ATTENTION = 1
MODE_LM_HEAD = 2
MODE_RESERVED = 3
INT32_MIN = -(1 << 31)
KEY_MASK = 0xFFFFF
KEY_NONE = 0xFFFFF

# Register offsets
ID = 0x000
KCHUNKS = 0x004
KEY_LIMIT = 0x008
NODE_COUNT = 0x00C
COMMIT = 0x010
STATUS = 0x014
ERROR = 0x018
PASS_COUNT = 0x01C
NODE_BASE = 0x100

ID_VALUE = (0x5356 << 16) | (NODES << 8) | TILE_ROWS

# Field masks and bits
KCHUNKS_MASK = 0xFF
NODE_COUNT_MASK = 0x1F
STATUS_COMMIT_PENDING = 1 << 0
STATUS_BANKS_VALID = 1 << 1
STATUS_BUSY = 1 << 2
ERROR_BAD_MODE = 1 << 0
ERROR_FRAMING = 1 << 1
ERROR_BAD_PARENT = 1 << 2
ERROR_BAD_COUNT = 1 << 3
ERROR_COMMIT_BUSY = 1 << 4
ERROR_MASK = 0x1F


def node_register(node):
    return NODE_BASE + 4 * node


def node_value(draft_token, parent):
    return (draft_token & KEY_MASK) | ((parent & 0x1F) << 24)


def to_uint32(value):
    return value & 0xFFFFFFFF


@dataclass
class Config:
    """One complete configuration, as published by COMMIT."""

    kchunks: int = 0xFF
    key_limit: int = 0xFFFFF
    node_count: int = 16
    draft: list = field(default_factory=lambda: [0] * NODES)
    parent: list = field(default_factory=lambda: [0] * NODES)

    @property
    def k(self):
        return 16 * (self.kchunks + 1)

    def node_word(self, node):
        return node_value(self.draft[node], self.parent[node])

    def ancestor_mask(self, node):
        # Follows the parent chain; parents must be below their child
        mask = 0
        while True:
            mask |= 1 << node
            if node == 0:
                return mask
            parent = self.parent[node]
            if parent >= node:
                raise ValueError(f"node {node} has parent {parent}, ancestors are undefined")
            node = parent


@dataclass
class WeightBeat:
    data: list
    key: int
    mode: int
    last: int

    def packed(self):
        value = 0
        for element, weight in enumerate(self.data):
            value |= (weight & 0xFF) << (8 * element)
        user = (self.key & KEY_MASK) | ((self.mode & 3) << 20)
        return value | (user << 128) | (self.last << 152)


@dataclass
class ActBeat:
    bank: int
    word: int
    elements: list
    last: int

    def packed(self):
        value = 0
        for index, element in enumerate(self.elements):
            value |= (element & 0xFF) << (8 * index)
        user = (self.word & 0xFF) | ((self.bank & 7) << 8)
        return value | (user << 256) | (self.last << 268)


@dataclass
class ResultBeat:
    data: int
    mode: int
    pad: int
    last: int

    def packed(self):
        user = (self.mode & 3) | (self.pad << 2)
        return self.data | (user << 64) | (self.last << 68)


class Banks:
    """Eight activation banks of 256 words, each word both nodes of a tile."""

    def __init__(self):
        self.words = [[None] * BANK_WORDS for _ in range(TILES)]

    def snapshot(self):
        return [list(bank) for bank in self.words]

    def write(self, beat):
        self.words[beat.bank][beat.word] = tuple(beat.elements)


def node_vector(words, node, k):
    tile = node // TILE_ROWS
    row = node % TILE_ROWS
    vector = []
    for chunk in range(k // LANES):
        word = words[tile][chunk]
        if word is None:
            raise ValueError(f"bank {tile} word {chunk} is read before it is written")
        vector.extend(word[LANES * row:LANES * row + LANES])
    return vector


def dot(weights, elements):
    return sum(w * x for w, x in zip(weights, elements))


@dataclass
class PassOutcome:
    mode: int
    results: list = field(default_factory=list)
    record: int = None
    errors: int = 0
    blocks: int = 0
    argmax: list = None


def final_beat(beats, k):
    """Index of the final beat, and whether a tlast came inside a block."""
    block_beats = k // 2
    framing = False
    for index, beat in enumerate(beats):
        if beat.last:
            if (index + 1) % block_beats == 0:
                return index, framing
            framing = True
    raise ValueError("pass has no final beat")


def block_rows(beats, first, k):
    """Weight rows and key indices of the eight outputs of one block."""
    chunks = k // LANES
    rows = [[] for _ in range(8)]
    keys = [0] * 8
    for chunk in range(chunks):
        for output in range(8):
            beat = beats[first + 8 * chunk + output]
            rows[output].extend(beat.data)
            if chunk == chunks - 1:
                keys[output] = beat.key & KEY_MASK
    return rows, keys


def result_word(low, high):
    return to_uint32(low) | (to_uint32(high) << 32)


def run_pass(config, words, beats):
    """Everything a pass shows at the ports: result beats, record and errors."""
    k = config.k
    last_index, framing = final_beat(beats, k)
    if last_index != len(beats) - 1:
        raise ValueError("beats follow the final beat")
    mode = beats[0].mode
    outcome = PassOutcome(mode=mode)
    if framing:
        outcome.errors |= ERROR_FRAMING
    block_beats = k // 2
    outcome.blocks = len(beats) // block_beats

    # Reject the reserved mode
    if mode == MODE_RESERVED:
        outcome.errors |= ERROR_BAD_MODE
        return outcome

    vectors = [node_vector(words, node, k) for node in range(NODES)]
    masks = [config.ancestor_mask(node) for node in range(NODES)] if mode == MODE_ATTENTION else None
    best = [(INT32_MIN, KEY_NONE)] * NODES
    results = []
    for block in range(outcome.blocks):
        rows, keys = block_rows(beats, block * block_beats, k)
        last_block = block == outcome.blocks - 1
        all_pads = all(key >= config.key_limit for key in keys)
        for output in range(8):
            key = keys[output]
            pad = key >= config.key_limit
            sums = [dot(rows[output], vectors[node]) for node in range(NODES)]

            # Update the argmax
            if mode == MODE_LM_HEAD:
                if not pad:
                    for node in range(NODES):
                        value, best_key = best[node]
                        if sums[node] > value or (sums[node] == value and key < best_key):
                            best[node] = (sums[node], key)
                continue

            # Mask tree attention scores
            if mode == MODE_ATTENTION:
                for node in range(NODES):
                    visible = key < NODES and not pad and (masks[node] >> key) & 1
                    if not visible:
                        sums[node] = INT32_MIN

            # Emit one beat per tile
            pad_beats = mode == MODE_PROJECTION and last_block and all_pads and output == 0
            if mode == MODE_PROJECTION and pad and not pad_beats:
                continue
            for tile in range(TILES):
                data = result_word(sums[2 * tile], sums[2 * tile + 1])
                results.append(ResultBeat(data, mode, 1 if pad_beats else 0, 0))

    if mode == MODE_LM_HEAD:
        outcome.argmax = best
        for node in range(NODES):
            value, key = best[node]
            results.append(ResultBeat(to_uint32(value) | (key << 32), mode, 0, 0))
        outcome.record = accept_record(config, [key for _, key in best])

    if results:
        results[-1].last = 1
    outcome.results = results
    return outcome


def accept_record(config, argmax_keys):
    """The accepted-path record of an LM head pass."""
    accepted = [False] * NODES
    depth = [0] * NODES
    accepted[0] = True
    for node in range(1, config.node_count):
        parent = config.parent[node]

        # Verify no draft token, 0xFFFFF included, against a parent that saw only pads
        verified = argmax_keys[parent] != KEY_NONE
        if accepted[parent] and verified and config.draft[node] == argmax_keys[parent]:
            accepted[node] = True
            depth[node] = depth[parent] + 1

    # Deepest node, lower index on a tie
    deepest = 0
    for node in range(NODES):
        if accepted[node] and depth[node] > depth[deepest]:
            deepest = node

    path = 0
    node = deepest
    while True:
        path |= 1 << node
        if node == 0:
            break
        node = config.parent[node]
    accepted_bits = sum(1 << node for node in range(NODES) if accepted[node])
    record = argmax_keys[deepest] & KEY_MASK
    record |= depth[deepest] << 20
    record |= deepest << 25
    record |= path << 32
    record |= accepted_bits << 64
    return record


def commit_errors(staging):
    errors = 0
    if staging.node_count == 0 or staging.node_count > NODES:
        errors |= ERROR_BAD_COUNT
    for node in range(1, min(staging.node_count, NODES)):
        if staging.parent[node] >= node:
            errors |= ERROR_BAD_PARENT
    return errors


class Registers:
    """APB register map with the commit checks."""

    def __init__(self):
        self.reset()
        self.pass_count = 0
        self.banks_valid = False
        self.busy = False

    def reset(self):
        self.staging = Config()
        self.error = 0
        self.pending = None

    def status(self):
        value = 0
        if self.pending is not None:
            value |= STATUS_COMMIT_PENDING
        if self.banks_valid:
            value |= STATUS_BANKS_VALID
        if self.busy:
            value |= STATUS_BUSY
        return value

    def read(self, address):
        """Returns (data, pslverr)."""
        address &= 0xFFC
        staging = self.staging
        if address == ID:
            return ID_VALUE, 0
        if address == KCHUNKS:
            return staging.kchunks, 0
        if address == KEY_LIMIT:
            return staging.key_limit, 0
        if address == NODE_COUNT:
            return staging.node_count, 0
        if address == COMMIT:
            return 0, 0
        if address == STATUS:
            return self.status(), 0
        if address == ERROR:
            return self.error, 0
        if address == PASS_COUNT:
            return self.pass_count & 0xFF, 0
        if NODE_BASE <= address < NODE_BASE + 4 * NODES:
            return staging.node_word((address - NODE_BASE) // 4), 0
        return 0, 1

    def write(self, address, data):
        """Returns (pslverr, published config or None)."""
        address &= 0xFFC
        staging = self.staging
        if address == KCHUNKS:
            staging.kchunks = data & KCHUNKS_MASK
            return 0, None
        if address == KEY_LIMIT:
            staging.key_limit = data & KEY_MASK
            return 0, None
        if address == NODE_COUNT:
            staging.node_count = data & NODE_COUNT_MASK
            return 0, None
        if address == ERROR:
            self.error &= ~data & ERROR_MASK
            return 0, None
        if NODE_BASE <= address < NODE_BASE + 4 * NODES:
            node = (address - NODE_BASE) // 4
            staging.draft[node] = data & KEY_MASK
            staging.parent[node] = (data >> 24) & 0x1F
            return 0, None
        if address == COMMIT:
            errors = commit_errors(staging)
            if self.pending is not None:
                errors |= ERROR_COMMIT_BUSY
            if errors:
                self.error |= errors
                return 1, None
            self.pending = (copy.deepcopy(staging), data & 1)
            return 0, self.pending
        return 1, None


@dataclass
class Prepared:
    config: Config
    words: list
    handle: object = None


@dataclass
class PassHandle:
    index: int
    beats: list
    outcome: PassOutcome = None
    config: Config = None


class Block:
    """Commits, loads and passes in the order in which they take effect."""

    def __init__(self):
        self.registers = Registers()
        self.banks = Banks()
        self.load_since_take = False
        self.active = None
        self.offered = []
        self.hold = False
        self.ended = []

    def try_take(self):
        registers = self.registers
        if self.active is not None or registers.pending is None:
            return
        if not registers.banks_valid or self.hold:
            return
        config, load = registers.pending
        if load and not self.load_since_take:
            return
        registers.pending = None
        registers.busy = True
        self.load_since_take = False
        self.active = Prepared(config, self.banks.snapshot())
        self.match()

    def match(self):
        active = self.active
        if active is None or active.handle is not None or not self.offered:
            return
        handle = self.offered.pop(0)
        handle.outcome = run_pass(active.config, active.words, handle.beats)
        handle.config = active.config
        active.handle = handle

    def offer(self, handle):
        self.offered.append(handle)
        self.match()

    def end_pass(self):
        active = self.active
        if active is None or active.handle is None:
            raise ValueError("no running pass to end")
        registers = self.registers
        registers.pass_count += 1
        registers.error |= active.handle.outcome.errors
        registers.busy = False
        self.ended.append(active.handle)
        self.active = None
        self.try_take()
        return active.handle

    def write(self, address, data):
        error, published = self.registers.write(address, data)
        if published is not None:
            self.try_take()
        return error

    def read(self, address):
        return self.registers.read(address)

    def load(self, beats):
        for beat in beats:
            self.banks.write(beat)

        # A load can be offered in parts, and only its last beat makes the banks valid
        self.registers.banks_valid = bool(beats[-1].last)
        if beats[-1].last:
            self.load_since_take = True
            self.try_take()

    def set_hold(self, hold):
        self.hold = hold
        self.try_take()

    def core_reset(self):
        registers = self.registers
        registers.pending = None
        registers.banks_valid = False
        registers.busy = False
        registers.pass_count = 0
        self.load_since_take = False
        self.active = None
        self.offered = []
        self.hold = False

    def apb_reset(self):
        self.registers.reset()
