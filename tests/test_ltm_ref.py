import glob
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ltm_ref  # noqa: E402

CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "ref_*.json")))
FIELDS = ("lane", "txn", "tag", "status", "mode", "wounded", "tile", "bank", "waits")


def load(path):
    with open(path) as handle:
        return json.load(handle)


def expected_responses(case):
    responses = []
    for item in case["expect"]:
        response = {"lane": item["txn"] & 1, "tile": case.get("tile", 0), "wounded": 0, "waits": 0}
        response.update(item)
        response["mode"] = ltm_ref.parse_field(response["mode"], ltm_ref.MODE_NAMES)
        responses.append(response)
    return responses


# Responses are compared lane by lane, because the order between the two lanes is free.
def check(case):
    actual = [{name: response[name] for name in FIELDS} for response in ltm_ref.run_case(case)]
    expected = [{name: response[name] for name in FIELDS} for response in expected_responses(case)]
    for lane in (0, 1):
        lane_actual = [response for response in actual if response["lane"] == lane]
        lane_expected = [response for response in expected if response["lane"] == lane]
        assert lane_actual == lane_expected, f"lane {lane} differs"


def test_cases_present():
    assert len(CASES) >= 14


@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(path)[4:-5] for path in CASES])
def test_case(path):
    check(load(path))


def test_cases_are_current(tmp_path):
    # the committed cases equal what their generator writes
    generator = os.path.join(ROOT, "tests", "cases", "gen_ref_cases.py")
    subprocess.run([sys.executable, generator, str(tmp_path)], check=True)
    for path in CASES:
        assert load(path)["generator"] == "tests/cases/gen_ref_cases.py"
        with open(path) as committed, open(tmp_path / os.path.basename(path)) as fresh:
            assert committed.read() == fresh.read(), os.path.basename(path)


def test_command_line(tmp_path):
    path = os.path.join(ROOT, "tests", "cases", "ref_second05_upgrade_dies.json")
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "model", "ltm_ref.py"), path],
        capture_output=True,
        text=True,
        check=True,
    )
    lines = [json.loads(line) for line in result.stdout.splitlines()]
    assert [line["status"] for line in lines] == ["granted", "died", "granted"]

    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "model", "ltm_ref.py"), "--words", path],
        capture_output=True,
        text=True,
        check=True,
    )
    # txn 5, status died, mode X, tag 2
    assert result.stdout.splitlines()[1] == f"lane 1 {(4 << 29) | (1 << 26) | (5 << 16) | 2:016x}"


def test_hash_matches_crc32():
    assert ltm_ref.bank_and_bucket(245) == (0, 0)
    assert ltm_ref.bank_and_bucket(17) == (0, 1)
    assert ltm_ref.bank_and_bucket(417)[0] == 1


# RULES SEEN TO FAIL
# Each check must fail once on a model with one rule broken on purpose.
def test_fails_without_drain_flag(monkeypatch):
    case = load(os.path.join(ROOT, "tests", "cases", "ref_second01_drain_flag.json"))
    original = ltm_ref.Engine.acquire

    def acquire(self, request, bucket):
        head = self.find(bucket, request.key)
        if head is not None and self.policy == ltm_ref.WAIT_DIE:
            head.holder_valid = False
        return original(self, request, bucket)

    monkeypatch.setattr(ltm_ref.Engine, "acquire", acquire)
    with pytest.raises(AssertionError):
        check(case)


def test_fails_when_equal_timestamp_waits(monkeypatch):
    case = load(os.path.join(ROOT, "tests", "cases", "ref_second05_upgrade_dies.json"))

    original = ltm_ref.Engine.conflict

    def conflict(self, head, timestamp):
        if self.policy == ltm_ref.WOUND_WAIT and timestamp == head.bound:
            return True, False
        return original(self, head, timestamp)

    monkeypatch.setattr(ltm_ref.Engine, "conflict", conflict)
    with pytest.raises(AssertionError):
        check(case)


def test_fails_when_wound_ignores_timestamp(monkeypatch):
    case = load(os.path.join(ROOT, "tests", "cases", "ref_second03_late_events_old_timestamp.json"))
    original = ltm_ref.TxnTable.apply

    def apply(self, event):
        if event.kind == ltm_ref.EVT_WOUND and event.txn in self.entries:
            self.entries[event.txn].timestamp = event.timestamp
        return original(self, event)

    monkeypatch.setattr(ltm_ref.TxnTable, "apply", apply)
    with pytest.raises(AssertionError):
        check(case)


# ID REGISTER
def test_id_register():
    tile = ltm_ref.Tile(ltm_ref.WAIT_DIE, 0)
    word = tile.ring_read(ltm_ref.ADDRESS_ID)
    assert word == ltm_ref.id_word()
    assert word >> 8 == ltm_ref.DESIGN_CODE
    tile.ring_write(ltm_ref.ADDRESS_ID, ~word & 0xFFFF)
    assert tile.ring_read(ltm_ref.ADDRESS_ID) == word
    tile.run([{"cycle": 0, "config": {"policy": "wound-wait", "tile": 3}}, {"cycle": 1, "reset": True}])
    assert tile.ring_read(ltm_ref.ADDRESS_ID) == word


def package_copy(tmp_path, old, new):
    with open(ltm_ref.PACKAGE) as handle:
        text = handle.read()
    assert old in text
    path = tmp_path / "ltm_pkg.sv"
    path.write_text(text.replace(old, new))
    return str(path)


def revision_line():
    with open(ltm_ref.PACKAGE) as handle:
        lines = [line for line in handle if "ID_REVISION" in line and "localparam" in line]
    assert len(lines) == 1
    return lines[0]


def test_id_follows_package_revision(tmp_path):
    line = revision_line()
    revision = ltm_ref.id_word() & 0xFF
    changed = line.replace(f"8'h{revision:02X}", f"8'h{revision ^ 0x81:02X}").replace(
        f"8'h{revision:02x}", f"8'h{revision ^ 0x81:02X}")
    assert changed != line
    tile = ltm_ref.Tile(ltm_ref.WAIT_DIE, 0, package=package_copy(tmp_path, line, changed))
    assert tile.ring_read(ltm_ref.ADDRESS_ID) == ltm_ref.DESIGN_CODE << 8 | revision ^ 0x81


# The package must define each constant exactly once, as an 8-bit number.
@pytest.mark.parametrize("fault", ["missing", "twice", "too wide", "no file"])
def test_id_fails_on_bad_package(tmp_path, fault):
    line = revision_line()
    if fault == "missing":
        path = package_copy(tmp_path, line, "")
    elif fault == "twice":
        path = package_copy(tmp_path, line, line + line)
    elif fault == "too wide":
        path = package_copy(tmp_path, line, line.replace("= 8'h", "= 8'h1"))
    else:
        path = str(tmp_path / "absent.sv")
    tile = ltm_ref.Tile(ltm_ref.WAIT_DIE, 0, package=path)
    with pytest.raises(ltm_ref.PackageError):
        tile.ring_read(ltm_ref.ADDRESS_ID)
