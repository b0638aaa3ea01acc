import os
import subprocess
import sys
from pathlib import Path

import pytest

import fcc_cases
import fcc_cycle
from fcc_model import (
    CreditModel, ModelError, REG_REQ_PARITY_ERRORS, REG_RET_DROPS, REG_RET_OVERFLOWS,
    REG_RET_PARITY_ERRORS, REG_STAGE_FLOOR, decode_grant, flow_for_plane, ledger_shift,
    plane_of, request_word, return_word, with_parity,
)

MODEL_DIR = Path(__file__).resolve().parent
CASE_DIR = MODEL_DIR.parent / "tests" / "cases"
CASE_FILES = sorted(CASE_DIR.glob("*.hex"))


def swept(**registers):
    model = CreditModel(breaks=[])
    for address, value in registers.items():
        model.write_register(int(address[1:], 16), value)
    model.sweep()
    return model


def grant(model, lane, port, cls, plane):
    model.request(lane, request_word(port, flow_for_plane(port, plane), cls))
    grants = model.take_grants()
    return [decode_grant(word) | {"plane": plane_of_lane} for plane_of_lane, word in grants]


# lane words

def test_plane_example_from_the_specification():
    assert plane_of(0x12, 0x00) == 3


def test_parity_is_odd_over_the_whole_word():
    for body in (0, 1, 0x3FFFF, 0x12345):
        word = with_parity(body, 20)
        assert bin(word).count("1") % 2 == 1
        assert word & 0x7FFFF == body


def test_ledger_field_positions():
    assert ledger_shift(0, 1) == 0
    assert ledger_shift(0, 3) == 10
    assert ledger_shift(2, 3) == 30
    assert ledger_shift(2, 1) == 40
    assert ledger_shift(3, 2) == 55


# grant rule and loans

def test_grant_takes_one_credit_from_each_pool():
    model = swept()
    grants = grant(model, 0, 0x12, 3, 1)
    assert grants == [{"port": 0x12, "class": 3, "balance": 15, "borrowed": 0, "plane": 1}]
    assert model.e2e[(0x12, 3)][0] == 15
    assert model.stage[(1, 0x12)][0] == 31


def test_empty_e2e_pool_leaves_the_request_pending():
    model = swept(r04=0)
    assert grant(model, 0, 0x30, 0, 0) == []
    assert model.pending == [(0x30, 0, 0)]


def test_loan_keeps_the_floor():
    model = swept(r06=5)
    for cls in range(5):
        grant(model, 0, 0x40, cls, 0)
    # planes 1 to 3 hold 5 with a floor of 4, so exactly three loans succeed
    borrowed = [grant(model, 0, 0x40, cls, 0) for cls in range(5, 8)]
    assert all(grants and grants[0]["borrowed"] for grants in borrowed)
    assert grant(model, 1, 0x41, 0, 0) != []
    model.request(2, request_word(0x40, flow_for_plane(0x40, 0), 0))
    assert model.take_grants() == []
    for plane in (1, 2, 3):
        assert model.stage[(plane, 0x40)][:2] == [4, 1]


def test_lender_choice_is_round_robin_over_planes_that_can_lend():
    model = swept()
    for cls in range(32):
        grant(model, 0, 0x07, cls % 8, 2)
    # plane 0 is made unable to lend, so loans alternate between planes 3 and 1
    model.stage[(0, 0x07)][0] = 4
    lenders = []
    for cls in range(6):
        before = {plane: model.stage[(plane, 0x07)][1] for plane in range(4)}
        grant(model, 0, 0x07, cls, 2)
        lenders += [plane for plane in range(4) if model.stage[(plane, 0x07)][1] != before[plane]]
    assert lenders == [3, 1, 3, 1, 3, 1]


def test_the_32nd_loan_from_one_lender_fails():
    model = swept(r08=0)
    for plane in (2, 3, 0):
        for cls in range(32):
            grant(model, 0, 0x05, cls % 8, plane)
    results = [grant(model, 0, 0x05, cls % 8, 0) for cls in range(32)]
    assert all(result and result[0]["borrowed"] for result in results[:31])
    assert results[31] == []
    assert model.stage[(1, 0x05)][:2] == [1, 31]
    assert model.ledger[0x05][0][1] == 31


def test_ledger_count_never_passes_five_bits():
    model = swept(r08=0)
    model.breaks.add("loan_bound")
    for plane in (2, 3, 0):
        for cls in range(32):
            grant(model, 0, 0x05, cls % 8, plane)
    with pytest.raises(ModelError):
        for cls in range(32):
            grant(model, 0, 0x05, cls % 8, 0)


# returns

def test_return_repays_lenders_in_order_after_the_borrower():
    model = swept()
    for cls in range(32):
        grant(model, 0, 0x47, cls % 8, 2)
    for cls in range(6):
        grant(model, 0, 0x47, cls, 2)
    model.return_credit(2, return_word(0x47, 0, 4, 0))
    assert [model.ledger[0x47][2][plane] for plane in (3, 0, 1)] == [0, 0, 2]
    model.return_credit(2, return_word(0x47, 0, 3, 0))
    assert [model.ledger[0x47][2][plane] for plane in (3, 0, 1)] == [0, 0, 0]
    assert model.stage[(2, 0x47)][0] == 1


def test_clipping_counts_each_pool_once():
    model = swept()
    model.return_credit(3, return_word(0x88, 5, 63, 63))
    assert model.e2e[(0x88, 5)][0] == 64
    assert model.stage[(3, 0x88)][0] == 64
    assert model.read_register(REG_RET_OVERFLOWS + 2) == 2


def test_parity_errors_are_dropped_and_counted():
    model = swept()
    model.request(1, request_word(0x10, 0, 0) ^ 1)
    model.return_credit(2, return_word(0x10, 0, 1, 1) ^ 1)
    assert model.take_grants() == []
    assert model.read_register(REG_REQ_PARITY_ERRORS + 1) == 1
    assert model.read_register(REG_RET_PARITY_ERRORS + 2) == 1
    assert model.e2e[(0x10, 0)][0] == 16


def test_return_before_the_first_sweep_is_dropped():
    model = CreditModel(breaks=[])
    model.return_credit(0, return_word(0xC0, 0, 1, 1))
    assert model.read_register(REG_RET_DROPS + 3) == 1


def test_counters_saturate():
    model = swept()
    model.counters[REG_RET_DROPS] = 0xFFFF
    model.return_credit(0, return_word(0x00, 0, 1, 1), dropped=True)
    assert model.read_register(REG_RET_DROPS) == 0xFFFF


def test_sweep_restores_every_word():
    model = swept()
    grant(model, 0, 0x99, 2, 1)
    assert model.words_away_from_sweep()
    model.sweep()
    assert model.words_away_from_sweep() == []


def test_floor_register_reaches_the_stage_word():
    model = swept()
    model.write_register(REG_STAGE_FLOOR, 7)
    model.sweep()
    assert model.macro_word(2, 0) == 32 | (7 << 32) | (64 << 48)


# return queues

def test_depth_eight_covers_a_ten_cycle_burst():
    assert fcc_cycle.longest_clean_burst(8) == 10
    assert fcc_cycle.longest_clean_burst(8, free_same_cycle=True) == 10


def test_burst_longer_than_the_bound_drops_returns():
    assert fcc_cycle.burst_drops(8, 11) > 0
    assert fcc_cycle.burst_drops(8, 16) == 18


def test_returns_into_both_macros_drain_twice_as_fast():
    schedule = []
    for cycle in range(16):
        for plane in range(4):
            schedule.append((cycle, plane, 0, plane & 1, (cycle, plane)))
    assert len(fcc_cycle.return_drops(schedule, 8)) < fcc_cycle.burst_drops(8, 16)


def test_idle_request_takes_nine_cycles():
    assert fcc_cycle.idle_latency() == 9


# case files

def test_case_files_exist():
    names = {path.stem for path in CASE_FILES}
    assert {"borrow_bound", "repay_order", "clipping", "return_burst", "same_word"} <= names


@pytest.mark.parametrize("path", CASE_FILES, ids=lambda path: path.stem)
def test_case_replays_on_the_model(path):
    text = path.read_text()
    assert text.startswith("// Generated by model/gen_cases.py")
    fcc_cases.replay(fcc_cases.parse(text), CreditModel(breaks=[]))


def test_case_files_are_current():
    result = subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("flip, case", [
    ("repay_order", "repay_order"),
    ("loan_bound", "borrow_bound"),
    ("floor", "borrow_bound"),
    ("clip", "clipping"),
])
def test_a_wrong_model_fails_its_case(flip, case):
    environment = dict(os.environ, FCC_MODEL_BREAK=flip)
    result = subprocess.run([sys.executable, str(MODEL_DIR / "fcc_cases.py"), str(CASE_DIR / (case + ".hex"))],
                            capture_output=True, text=True, env=environment)
    assert result.returncode != 0
    assert "FAIL" in result.stdout


def test_a_damaged_case_fails():
    events = fcc_cases.parse((CASE_DIR / "return_burst.hex").read_text())
    for event in events:
        if event.op == fcc_cases.OP_CHECK_REG and event.data:
            event.data -= 1
            break
    with pytest.raises(fcc_cases.CaseMismatch):
        fcc_cases.replay(events, CreditModel(breaks=[]))
