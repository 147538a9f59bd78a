import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from ltm_ref import bank_and_bucket  # noqa: E402

OUT = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
A, B, C, C2, D, E, F = 245, 856, 17, 126, 417, 321, 234   # banks 0, 0, 0, 0, 1, 2, 3 and buckets 0, 0, 1, 2 in bank 0

# REQUESTS AND RESPONSES
def acq(cycle, txn, ts, key, mode, tag, lane=0): return dict(cycle=cycle, lane=lane, op="acquire", key=key, txn=txn, timestamp=ts, mode=mode, tag=tag)
def rel(cycle, txn, ts, key, mode, tag=0, lane=0): return dict(cycle=cycle, lane=lane, op="release", key=key, txn=txn, timestamp=ts, mode=mode, tag=tag)
def can(cycle, txn, ts, key, tag, lane=0): return dict(cycle=cycle, lane=lane, op="cancel", key=key, txn=txn, timestamp=ts, mode="S", tag=tag)
def rsp(txn, tag, status, mode, bank, wounded=0, waits=0): return dict(txn=txn, tag=tag, status=status, mode=mode, bank=bank, wounded=wounded, waits=waits)
def notice(txn, bank, waits=0): return dict(txn=txn, tag=0, status="wounded", mode=0, bank=bank, wounded=1, waits=waits)
def write(name, source, policy, requests, expect, tile=0, **extra):
    case = dict(source=source, generator="tests/cases/gen_ref_cases.py", policy=policy, tile=tile, requests=requests, expect=expect)
    case.update(extra)
    lines = ["{"]
    for field, value in case.items():
        if isinstance(value, list):
            items = ",\n".join("  " + json.dumps(item) for item in value)
            lines.append(f' "{field}": [\n{items}\n ],')
        else:
            lines.append(f" {json.dumps(field)}: {json.dumps(value)},")
    lines[-1] = lines[-1].rstrip(",")
    lines.append("}")
    with open(os.path.join(OUT, f"ref_{name}.json"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

write("review01_three_behind", "plan review 1: request three behind in one bucket, and a release that starts a walk", "wait-die",
 [acq(0,1,10,A,"X",1), acq(1,2,30,C,"S",2), acq(2,3,30,C2,"S",3), acq(3,4,20,A,"X",4),
  rel(4,1,10,A,"X"), acq(5,5,5,A,"X",5), acq(6,6,3,A,"X",6), rel(7,5,5,A,"X")],
 [rsp(1,1,"granted","X",0), rsp(2,2,"granted","S",0), rsp(3,3,"granted","S",0), rsp(4,4,"died","X",0),
  rsp(5,5,"granted","X",0), rsp(6,6,"granted","X",0)])

write("review02_wound_other_bank", "plan review 2: requester and wounded holder in different transaction banks", "wound-wait",
 [acq(0,6,30,A,"X",60), acq(1,1,10,A,"X",10), rel(2,6,30,A,"X")],
 [rsp(6,60,"granted","X",0), notice(6,0), rsp(1,10,"granted","X",0)])

write("review03_two_waits_one_txn", "plan review 3: two waiting acquires of one transaction", "wait-die",
 [acq(0,9,50,A,"X",90), acq(1,9,50,D,"X",91), acq(2,3,20,A,"S",31), acq(3,3,20,D,"S",32),
  rel(4,9,50,A,"X"), rel(5,9,50,D,"X")],
 [rsp(9,90,"granted","X",0), rsp(9,91,"granted","X",1), rsp(3,31,"granted","S",0,waits=1), rsp(3,32,"granted","S",1,waits=0)])

write("review05_oldest_dies_under_readers", "plan review 5: wound-wait, the oldest transaction dies while readers overlap", "wound-wait",
 [acq(0,7,70,A,"S",70), acq(1,8,80,A,"S",80), acq(2,1,10,A,"X",10), acq(3,1,10,A,"X",11),
  rel(4,7,70,A,"S"), acq(5,1,10,A,"X",12), rel(6,8,80,A,"S"), acq(7,1,10,A,"X",13)],
 [rsp(7,70,"granted","S",0), rsp(8,80,"granted","S",0), rsp(1,10,"died","X",0), rsp(1,11,"died","X",0),
  rsp(1,12,"died","X",0), rsp(1,13,"granted","X",0)])

write("review06_policy_taken_at_reset", "plan review 6: a policy write takes effect only at the next core reset", "wait-die",
 [acq(0,9,90,A,"X",1), acq(1,2,20,A,"X",2), dict(cycle=2, config=dict(policy="wound-wait")),
  acq(3,95,95,A,"X",3), rel(4,9,90,A,"X"), rel(5,2,20,A,"X"), dict(cycle=6, reset=True),
  acq(7,9,90,A,"X",4), acq(8,95,95,A,"X",5), rel(9,9,90,A,"X")],
 [rsp(9,1,"granted","X",0), rsp(95,3,"died","X",0), rsp(2,2,"granted","X",0),
  rsp(9,4,"granted","X",0), rsp(95,5,"granted","X",0)])

write("review07_reset_clears_tables", "plan review 7: a core reset empties every lock head, node and entry", "wait-die",
 [acq(0,1,100,A,"X",1), acq(1,2,10,A,"X",2), dict(cycle=2, reset=True), acq(3,3,50,A,"X",3), acq(4,2,10,B,"S",4)],
 [rsp(1,1,"granted","X",0), rsp(3,3,"granted","X",0), rsp(2,4,"granted","S",0)])

write("review08_reset_keeps_configuration", "plan review 8: a core reset alone keeps the policy and the tile number", "wound-wait",
 [acq(0,6,60,A,"X",1), dict(cycle=1, reset=True), acq(2,6,60,A,"X",2), acq(3,1,10,A,"X",3)],
 [rsp(6,1,"granted","X",0), rsp(6,2,"granted","X",0), notice(6,0)], tile=2)

write("second01_drain_flag", "second review 1: wait-die drain flag lets the lock drain", "wait-die",
 [acq(0,1,10,A,"S",1), acq(1,2,30,A,"S",2), rel(2,1,10,A,"S"), acq(3,3,20,A,"X",3), acq(4,4,40,A,"S",4),
  rel(5,2,30,A,"S"), acq(6,3,20,A,"X",5)],
 [rsp(1,1,"granted","S",0), rsp(2,2,"granted","S",0), rsp(3,3,"died","X",0), rsp(4,4,"died","S",0), rsp(3,5,"granted","X",0)])

write("second02_wounded_again", "second review 2: a restarted transaction with the same timestamp is wounded again", "wound-wait",
 [acq(0,5,20,A,"X",1), acq(1,1,10,A,"X",2), rel(2,5,20,A,"X"), acq(3,5,20,B,"X",3), acq(4,0,5,B,"X",4)],
 [rsp(5,1,"granted","X",0), notice(5,0), rsp(1,2,"granted","X",0), rsp(5,3,"granted","X",0,wounded=1), notice(5,0)])

write("second03_late_events_old_timestamp", "second review 3: wound and release events with an old timestamp leave a reused entry unchanged", "wound-wait",
 [acq(0,5,20,B,"X",1), acq(1,5,60,D,"X",2), acq(2,1,10,B,"X",3), rel(3,5,20,B,"X"), acq(4,5,60,E,"S",4)],
 [rsp(5,1,"granted","X",0), rsp(5,2,"granted","X",1), rsp(1,3,"granted","X",0), rsp(5,4,"granted","S",2)])

write("second05_upgrade_dies", "second review 5: the sole S holder asking X on its own lock dies", "wound-wait",
 [acq(0,5,20,A,"S",1), acq(1,5,20,A,"X",2), acq(2,6,30,A,"S",3)],
 [rsp(5,1,"granted","S",0), rsp(5,2,"died","X",0), rsp(6,3,"granted","S",0)])

write("rule_equal_timestamp_wait_die", "interface, Acquire: a timestamp equal to the bound dies under wait-die too", "wait-die",
 [acq(0,5,20,A,"S",1), acq(1,5,20,A,"X",2), rel(2,5,20,A,"S"), acq(3,5,20,A,"X",3)],
 [rsp(5,1,"granted","S",0), rsp(5,2,"died","X",0), rsp(5,3,"granted","X",0)])

write("rule_cancel", "interface, Cancel: a middle waiter, a second cancel, and a first waiter whose walk grants the next", "wait-die",
 [acq(0,9,90,A,"S",1), acq(1,2,20,A,"X",2), acq(2,3,10,A,"S",3), acq(3,4,5,A,"S",4),
  can(4,3,10,A,3), can(5,3,10,A,3), can(6,2,20,A,2), acq(7,8,95,A,"S",8)],
 [rsp(9,1,"granted","S",0), rsp(3,3,"cancelled","S",0), rsp(3,3,"error","S",0), rsp(2,2,"cancelled","X",0),
  rsp(4,4,"granted","S",0), rsp(8,8,"granted","S",0)])

write("rule_lane_order", "interface, Order: both lanes in one cycle on one bucket, lane 0 first", "wait-die",
 [acq(0,2,20,A,"X",2,lane=0), acq(0,3,30,A,"X",3,lane=1)],
 [rsp(2,2,"granted","X",0), rsp(3,3,"died","X",0)])

write("model_walk_ignores_drain", "protocol model: a grant walk must grant even while the drain flag is set", "wait-die",
 [acq(0,9,90,A,"X",1), acq(1,2,20,A,"X",2), acq(2,50,50,A,"X",3), rel(3,9,90,A,"X")],
 [rsp(9,1,"granted","X",0), rsp(50,3,"died","X",0), rsp(2,2,"granted","X",0)])


# NODE POOL
# Holder 1 takes X on 256 keys of engine 0. Transaction 2 waits on the first 254 (two nodes each, 508 in use),
# transactions 3 and 4 queue on key 255 (three nodes, 511 in use), so one node is left.
# A first wait and an append then both get overflow, until walks free their waiter and tail nodes.
def node_pool():
    keys = []
    per_bucket = {}
    key = 1
    while len(keys) < 256:
        bank, bucket = bank_and_bucket(key)
        if bank == 0 and per_bucket.get(bucket, 0) < 12:
            keys.append(key)
            per_bucket[bucket] = per_bucket.get(bucket, 0) + 1
        key += 1

    requests = []
    expect = []
    cycle = 0
    for index, key in enumerate(keys):
        requests.append(acq(cycle, 1, 1000, key, "X", index))
        expect.append(rsp(1, index, "granted", "X", 0))
        cycle += 1
    for index, key in enumerate(keys[:254]):
        requests.append(acq(cycle, 2, 10, key, "S", index))
        cycle += 1
    requests.append(acq(cycle, 3, 9, keys[254], "X", 1))
    requests.append(acq(cycle + 1, 4, 8, keys[254], "X", 1))
    requests.append(acq(cycle + 2, 5, 7, keys[255], "X", 1))
    requests.append(acq(cycle + 3, 6, 5, keys[254], "X", 1))
    requests.append(rel(cycle + 4, 1, 1000, keys[0], "X"))
    requests.append(acq(cycle + 5, 5, 7, keys[255], "X", 2))
    requests.append(rel(cycle + 6, 1, 1000, keys[1], "X"))
    requests.append(acq(cycle + 7, 6, 5, keys[254], "X", 2))
    expect += [
        rsp(5, 1, "overflow", "X", 0),
        rsp(6, 1, "overflow", "X", 0),
        rsp(2, 0, "granted", "S", 0, waits=253),
        rsp(2, 1, "granted", "S", 0, waits=252),
    ]
    write("review09_node_pool", "plan review 9: a first wait needs two free waiter nodes", "wait-die", requests, expect)


# FULL BUCKET
# Twelve keys fill one bucket. A release frees one head and the next request, in the next cycle, takes it.
def full_bucket():
    keys = [key for key in range(1, 20000) if bank_and_bucket(key) == (0, 0)][:13]
    requests = [acq(index, index + 1, 100 + index, key, "X", index) for index, key in enumerate(keys)]
    expect = [rsp(index + 1, index, "granted", "X", 0) for index in range(12)]
    expect.append(rsp(13, 12, "overflow", "X", 0))
    requests.append(rel(13, 1, 100, keys[0], "X"))
    requests.append(acq(14, 13, 112, keys[12], "X", 13))
    expect.append(rsp(13, 13, "granted", "X", 0))
    write("model_freed_way", "pipeline model: a request takes the head that the previous request to its bucket freed", "wait-die",
          requests, expect)


node_pool()
full_bucket()
