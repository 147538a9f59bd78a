import argparse
import json
import os
import re
import sys
import zlib
from dataclasses import dataclass, field

# SIZES
WAYS = 12
BUCKETS = 128
NODES = 512
IS_MAX = 31
GROUP_MAX = 15
WAITS_MAX = 255

# CODES
IS, IX, S, SIX, X = range(5)
MODE_NAMES = {"IS": IS, "IX": IX, "S": S, "SIX": SIX, "X": X}

ACQUIRE, RELEASE, CANCEL = range(3)
OP_NAMES = {"acquire": ACQUIRE, "release": RELEASE, "cancel": CANCEL}

WAIT_DIE, WOUND_WAIT = 0, 1
POLICY_NAMES = {"wait-die": WAIT_DIE, "wound-wait": WOUND_WAIT}

EVT_GRANT, EVT_WAIT, EVT_DIE, EVT_OVERFLOW, EVT_RELEASE = range(5)
EVT_LATE_GRANT, EVT_CANCELLED, EVT_WOUND, EVT_ERROR = range(5, 9)

GRANTED, DIED, OVERFLOW, CANCELLED, WOUNDED, ERROR = range(6)
STATUS_NAMES = ["granted", "died", "overflow", "cancelled", "wounded", "error"]

EVENT_STATUS = {
    EVT_GRANT: GRANTED,
    EVT_DIE: DIED,
    EVT_OVERFLOW: OVERFLOW,
    EVT_LATE_GRANT: GRANTED,
    EVT_CANCELLED: CANCELLED,
    EVT_WOUND: WOUNDED,
    EVT_ERROR: ERROR,
}

# RING REGISTERS
# The ID word is read from the RTL's package, where a metal revision sets the revision, so that a new revision is
# compared like any other change. Only ID is modelled among the ring registers.
ADDRESS_ID = 0x04
DESIGN_CODE = 0xB7
PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "ltm_pkg.sv")


class PackageError(Exception):
    pass


def package_byte(text, name, path):
    pattern = rf"^\s*localparam\s+(?:logic\s+|bit\s+)?\[7:0\]\s*{name}\s*=\s*8'([hHdDbB])([0-9A-Fa-f_]+)\s*;"
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise PackageError(f"{path}: {len(found)} definitions of the 8-bit constant {name}, expected one")
    base, digits = found[0]
    try:
        value = int(digits.replace("_", ""), {"h": 16, "d": 10, "b": 2}[base.lower()])
    except ValueError:
        raise PackageError(f"{path}: {name} = 8'{base}{digits} is not a number") from None
    if value > 0xFF:
        raise PackageError(f"{path}: {name} = 8'{base}{digits} does not fit in 8 bits")
    return value


def id_word(path=PACKAGE):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PackageError(f"cannot read the package: {error}") from None
    return package_byte(text, "ID_DESIGN_CODE", path) << 8 | package_byte(text, "ID_REVISION", path)


# held mode (row) against requested mode (column)
COMPATIBLE = {
    IS: {IS, IX, S, SIX},
    IX: {IS, IX},
    S: {IS, S},
    SIX: {IS},
    X: set(),
}


def bank_and_bucket(key):
    crc = zlib.crc32(key.to_bytes(7, "little"))
    return crc & 3, (crc >> 2) & 0x7F


@dataclass
class Request:
    op: int
    key: int
    txn: int
    timestamp: int
    mode: int
    tag: int
    cycle: int = 0
    lane: int = 0


@dataclass
class Event:
    kind: int
    txn: int
    timestamp: int
    tag: int
    mode: int
    bank: int


@dataclass
class Waiter:
    txn: int
    mode: int
    tag: int
    cancelled: bool = False


@dataclass
class Head:
    key: int = 0
    bound: int = 0
    holder: int = 0
    holder_valid: bool = False
    is_count: int = 0
    group_count: int = 0
    group_mode: int = S
    queue: list = field(default_factory=list)

    @property
    def free(self):
        return self.is_count == 0 and self.group_count == 0 and not self.queue

    def held_modes(self):
        modes = []
        if self.is_count:
            modes.append(IS)
        if self.group_count:
            modes.append(self.group_mode)
        return modes

    def fits(self, mode):
        if any(mode not in COMPATIBLE[held] for held in self.held_modes()):
            return False
        if mode == IS:
            return self.is_count < IS_MAX
        if mode in (SIX, X):
            return self.group_count == 0
        return self.group_count < GROUP_MAX

    def raise_count(self, mode):
        if mode == IS:
            self.is_count += 1
        else:
            self.group_count += 1
            self.group_mode = mode


class Engine:
    def __init__(self, index, policy):
        self.index = index
        self.policy = policy
        self.buckets = [[Head() for _ in range(WAYS)] for _ in range(BUCKETS)]
        self.free_nodes = NODES

    def event(self, kind, txn, timestamp, tag, mode):
        return Event(kind, txn, timestamp, tag, mode, self.index)

    def find(self, bucket, key):
        for head in self.buckets[bucket]:
            if not head.free and head.key == key:
                return head
        return None

    def resolve(self, request, bucket):
        if request.mode > X or request.op > CANCEL:
            return [self.event(EVT_ERROR, request.txn, request.timestamp, request.tag, request.mode)]
        if request.op == ACQUIRE:
            return self.acquire(request, bucket)
        if request.op == RELEASE:
            return self.release(request, bucket)
        return self.cancel(request, bucket)

    def fold_bound(self, head, timestamp):
        if self.policy == WAIT_DIE:
            head.bound = min(head.bound, timestamp)
        else:
            head.bound = max(head.bound, timestamp)
            head.holder_valid = False

    # ACQUIRE
    def acquire(self, request, bucket):
        own = (request.txn, request.timestamp, request.tag, request.mode)
        head = self.find(bucket, request.key)

        if head is None:
            for way in self.buckets[bucket]:
                if way.free:
                    way.key = request.key
                    way.bound = request.timestamp
                    way.holder = request.txn
                    way.holder_valid = self.policy == WOUND_WAIT
                    way.is_count = 0
                    way.group_count = 0
                    way.raise_count(request.mode)
                    return [self.event(EVT_GRANT, *own)]
            return [self.event(EVT_OVERFLOW, *own)]

        draining = self.policy == WAIT_DIE and head.holder_valid
        if head.fits(request.mode) and not head.queue and not draining:
            head.raise_count(request.mode)
            self.fold_bound(head, request.timestamp)
            return [self.event(EVT_GRANT, *own)]

        wait, wound = self.conflict(head, request.timestamp)
        if not wait:
            if self.policy == WAIT_DIE:
                head.holder_valid = True
            return [self.event(EVT_DIE, *own)]
        if self.free_nodes < 2:
            return [self.event(EVT_OVERFLOW, *own)]

        victim, victim_timestamp = head.holder, head.bound
        self.free_nodes -= 1 if head.queue else 2
        head.queue.append(Waiter(request.txn, request.mode, request.tag))
        self.fold_bound(head, request.timestamp)
        events = [self.event(EVT_WAIT, *own)]
        if wound:
            events.append(self.event(EVT_WOUND, victim, victim_timestamp, 0, 0))
        return events

    def conflict(self, head, timestamp):
        if self.policy == WAIT_DIE:
            return timestamp < head.bound, False
        if timestamp > head.bound:
            return True, False
        if timestamp < head.bound and head.holder_valid and not head.queue:
            return True, True
        return False, False

    # RELEASE
    def release(self, request, bucket):
        error = [self.event(EVT_ERROR, request.txn, request.timestamp, request.tag, request.mode)]
        head = self.find(bucket, request.key)
        if head is None:
            return error
        if request.mode == IS:
            if head.is_count == 0:
                return error
            head.is_count -= 1
        else:
            if head.group_count == 0 or head.group_mode != request.mode:
                return error
            head.group_count -= 1
        events = [self.event(EVT_RELEASE, request.txn, request.timestamp, request.tag, request.mode)]
        if head.queue and head.fits(head.queue[0].mode):
            events += self.walk(head)
        return events

    # CANCEL
    def cancel(self, request, bucket):
        head = self.find(bucket, request.key)
        if head is not None:
            for index, waiter in enumerate(head.queue):
                if waiter.txn == request.txn and waiter.tag == request.tag and not waiter.cancelled:
                    waiter.cancelled = True
                    events = [self.event(EVT_CANCELLED, waiter.txn, 0, waiter.tag, waiter.mode)]
                    if index == 0:
                        events += self.walk(head)
                    return events
        return [self.event(EVT_ERROR, request.txn, request.timestamp, request.tag, request.mode)]

    # GRANT WALK
    def walk(self, head):
        events = []
        while head.queue:
            waiter = head.queue[0]
            if not waiter.cancelled:
                if not head.fits(waiter.mode):
                    return events
                head.raise_count(waiter.mode)
                events.append(self.event(EVT_LATE_GRANT, waiter.txn, 0, waiter.tag, waiter.mode))
            head.queue.pop(0)
            self.free_nodes += 1
        self.free_nodes += 1
        return events


@dataclass
class Entry:
    timestamp: int = 0
    active: bool = False
    wounded: bool = False
    waits: int = 0


class TxnTable:
    def __init__(self, tile):
        self.tile = tile
        self.entries = {}

    def apply(self, event):
        entry = self.entries.setdefault(event.txn, Entry())
        status = EVENT_STATUS.get(event.kind)

        if event.kind in (EVT_GRANT, EVT_WAIT, EVT_DIE, EVT_OVERFLOW):
            if not entry.active or entry.timestamp != event.timestamp:
                self.entries[event.txn] = entry = Entry(event.timestamp, True)
            if event.kind == EVT_WAIT:
                entry.waits = min(entry.waits + 1, WAITS_MAX)
        elif event.kind in (EVT_LATE_GRANT, EVT_CANCELLED):
            entry.waits = max(entry.waits - 1, 0)
        elif event.kind == EVT_WOUND:
            if not entry.active or entry.timestamp != event.timestamp:
                return None
            entry.wounded = True

        if status is None:
            return None
        notice = event.kind == EVT_WOUND
        return {
            "lane": event.txn & 1,
            "tag": 0 if notice else event.tag,
            "txn": event.txn,
            "status": STATUS_NAMES[status],
            "mode": 0 if notice else event.mode,
            "wounded": int(entry.wounded),
            "tile": self.tile,
            "bank": event.bank,
            "waits": entry.waits,
        }


def response_word(response):
    word = response["tag"]
    word |= response["txn"] << 16
    word |= STATUS_NAMES.index(response["status"]) << 26
    word |= (response["mode"] & 7) << 29
    word |= response["wounded"] << 32
    word |= response["tile"] << 33
    word |= response["bank"] << 35
    word |= response["waits"] << 37
    return word


def parse_field(value, names):
    if isinstance(value, str):
        return names[value]
    return value


def parse_request(item):
    return Request(
        op=parse_field(item.get("op", "acquire"), OP_NAMES),
        key=item["key"],
        txn=item["txn"],
        timestamp=item.get("timestamp", 0),
        mode=parse_field(item.get("mode", "S"), MODE_NAMES),
        tag=item.get("tag", 0),
        cycle=item["cycle"],
        lane=item.get("lane", 0),
    )


class Tile:
    def __init__(self, policy, tile, package=PACKAGE):
        self.pending = {"policy": policy, "tile": tile}
        self.package = package
        self.reset()

    def reset(self):
        self.policy = self.pending["policy"]
        self.tile = self.pending["tile"]
        self.engines = [Engine(index, self.policy) for index in range(4)]
        self.table = TxnTable(self.tile)

    # ID is read-only, and no reset touches it.
    def ring_read(self, address):
        if address != ADDRESS_ID:
            raise KeyError(f"ring register 0x{address:02x} is not modelled")
        return id_word(self.package)

    def ring_write(self, address, data):
        if address != ADDRESS_ID:
            raise KeyError(f"ring register 0x{address:02x} is not modelled")

    def step(self, request):
        bank, bucket = bank_and_bucket(request.key)
        responses = []
        for event in self.engines[bank].resolve(request, bucket):
            response = self.table.apply(event)
            if response is not None:
                response["cycle"] = request.cycle
                responses.append(response)
        return responses

    # Entries are taken in cycle order, lane 0 first, which is the order in which one engine sees them.
    # Events of different engines are applied in that same order, one of the orders that are allowed.
    def run(self, items):
        responses = []
        for item in sorted(items, key=lambda entry: (entry["cycle"], entry.get("lane", 0))):
            if "config" in item:
                self.pending.update(
                    {name: parse_field(value, POLICY_NAMES) for name, value in item["config"].items()}
                )
            elif item.get("reset"):
                self.reset()
            else:
                responses += self.step(parse_request(item))
        return responses


def run_case(case):
    tile = Tile(parse_field(case.get("policy", "wait-die"), POLICY_NAMES), case.get("tile", 0))
    return tile.run(case["requests"])


def main(argv=None):
    parser = argparse.ArgumentParser(description="expected responses of the lock-table tile")
    parser.add_argument("case", help="case file (JSON)")
    parser.add_argument("--words", action="store_true", help="print response words in hexadecimal")
    arguments = parser.parse_args(argv)

    with open(arguments.case) as handle:
        case = json.load(handle)
    for response in run_case(case):
        if arguments.words:
            print(f"lane {response['lane']} {response_word(response):016x}")
        else:
            print(json.dumps(response))
    return 0


if __name__ == "__main__":
    sys.exit(main())
