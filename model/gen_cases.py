#!/usr/bin/env python3
"""Write the directed test cases of tests/cases/ from the reference model."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import fcc_cases as cases
import fcc_cycle
from fcc_cases import Event
from fcc_model import (
    CreditModel, REG_E2E_BALANCE, REG_E2E_LIMIT, REG_RET_DROPS, REG_RET_OVERFLOWS,
    REG_STAGE_BALANCE, REG_STAGE_FLOOR, REGISTER_RESET, e2e_address, e2e_macro,
    flow_for_plane, ledger_macro, request_word, return_word, stage_macro, tile_of,
)

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


class Case:
    """Builds one case while the model computes its expectations."""

    def __init__(self, name, summary, lane=0):
        self.name = name
        self.note = [summary]
        self.lane = lane
        self.replayer = cases.Replayer(CreditModel(breaks=[]), fill=True)
        self.cells = Counter()
        self.scanned = 0

    def feed(self, op, gap=0, arg=0, data=0, comment=""):
        self.replayer.feed(Event(op, gap, arg, data, comment))

    def write_register(self, address, value, comment):
        self.feed(cases.OP_WRITE, 0, address, value, comment)

    def sweep(self):
        self.feed(cases.OP_SWEEP, comment="sweep")

    def request(self, port, cls, plane, gap=1, lane=None):
        flow = flow_for_plane(port, plane)
        word = request_word(port, flow, cls)
        lane = self.lane if lane is None else lane
        comment = "lane %d: port 0x%02X flow 0x%02X class %d, plane %d" % (lane, port, flow, cls, plane)
        self.feed(cases.OP_REQUEST, gap, lane, word, comment)

    def credit_return(self, lane, port, cls, stage, e2e, gap=1):
        comment = "lane %d: port 0x%02X class %d stage %d e2e %d" % (lane, port, cls, stage, e2e)
        self.feed(cases.OP_RETURN, gap, lane, return_word(port, cls, stage, e2e), comment)

    def return_cells(self, plane, port, cls, count, gap=1):
        """Return count granted cells of (plane, port, class), stage and E2E together."""
        if self.cells[(plane, port, cls)] < count:
            raise ValueError("returning cells that were never granted")
        self.cells[(plane, port, cls)] -= count
        self.credit_return(plane, port, cls, count, count, gap)

    def return_all(self):
        """Return every outstanding cell, one merged word per lane and cycle."""
        by_lane = {plane: [] for plane in range(4)}
        for (plane, port, cls), count in sorted(self.cells.items()):
            while count:
                part = min(count, 63)
                by_lane[plane].append((port, cls, part))
                count -= part
        rounds = max(len(words) for words in by_lane.values())
        for index in range(rounds):
            gap = 1
            for plane in range(4):
                if index < len(by_lane[plane]):
                    port, cls, part = by_lane[plane][index]
                    self.return_cells(plane, port, cls, part, gap)
                    gap = 0

    def sync(self, comment="wait until idle"):
        self.feed(cases.OP_SYNC, comment=comment)
        output = self.replayer.output
        for event in output[self.scanned:]:
            if event.op == cases.OP_GRANT:
                self.cells[(event.arg, event.data & 0xFF, (event.data >> 8) & 7)] += 1
        self.scanned = len(output)

    def check_register(self, address, comment):
        self.feed(cases.OP_CHECK_REG, 0, address, 0, comment)

    def check_word(self, macro, address, comment):
        self.feed(cases.OP_CHECK_WORD, 0, (macro << 8) | address, 0, comment)

    def check_stage(self, plane, port):
        self.check_word(stage_macro(port, plane), port & 0x3F, "stage plane %d port 0x%02X" % (plane, port))

    def check_ledger(self, port):
        self.check_word(ledger_macro(port), port & 0x7F, "ledger port 0x%02X" % port)

    def check_e2e(self, port, cls):
        self.check_word(e2e_macro(port, cls), e2e_address(port, cls),
                        "E2E port 0x%02X classes %d and %d" % (port, cls & 6, (cls & 6) + 1))

    def end(self):
        self.feed(cases.OP_END, comment="every pool word at its swept value")
        return self.replayer.finish()

    def grants(self):
        return sum(1 for event in self.replayer.output if event.op == cases.OP_GRANT)


def borrow_bound():
    port = 0x05
    case = Case("borrow_bound", "Plane 0 of port 0x05 borrows from plane 1 until plane 1 has lent 31 credits.")
    case.write_register(REG_STAGE_FLOOR, 0, "STAGE_FLOOR 0")
    case.write_register(REG_E2E_BALANCE, 64, "E2E_BALANCE 64")
    case.sweep()

    # empty planes 2, 3 and 0 with their own grants
    classes = iter(range(10 ** 6))
    for plane in (2, 3, 0):
        for _ in range(32):
            case.request(port, next(classes) % 8, plane)
    case.sync()
    for plane in range(4):
        case.check_stage(plane, port)

    # plane 1 is the only lender, and stops at 31 loans with balance 1 left
    for _ in range(32):
        case.request(port, next(classes) % 8, 0)
    case.sync("the 32nd borrow stays pending")
    case.check_stage(1, port)
    case.check_ledger(port)

    # one returned credit repays plane 1, and the pending request borrows it at once
    case.return_cells(0, port, 0, 1)
    case.sync("the pending request is granted, borrowed")
    case.check_stage(0, port)
    case.check_stage(1, port)
    case.check_ledger(port)

    case.return_all()
    case.sync()
    for plane in range(4):
        case.check_stage(plane, port)
    case.check_ledger(port)
    case.check_register(REG_RET_OVERFLOWS + tile_of(port), "RET_OVERFLOWS tile 0")
    case.end()
    return case


def repay_order():
    port = 0x47
    borrower = 2
    case = Case("repay_order", "Plane 2 of port 0x47 owes planes 3, 0 and 1 two credits each, "
                "and returns repay them in the order 3, 0, 1.", lane=1)
    case.sweep()
    for index in range(32):
        case.request(port, index % 8, borrower)
    case.sync()

    # six loans go round-robin over three lenders that can all lend, two each
    for index in range(6):
        case.request(port, index % 8, borrower)
    case.sync()
    case.check_ledger(port)
    for plane in range(4):
        case.check_stage(plane, port)

    case.return_cells(borrower, port, 0, 3)
    case.sync("three credits: two to plane 3, one to plane 0")
    case.check_ledger(port)
    for plane in range(4):
        case.check_stage(plane, port)

    case.return_cells(borrower, port, 1, 2)
    case.sync("two credits: one to plane 0, one to plane 1")
    case.check_ledger(port)
    for plane in range(4):
        case.check_stage(plane, port)

    case.return_all()
    case.sync()
    case.check_ledger(port)
    for plane in range(4):
        case.check_stage(plane, port)
    case.end()
    return case


def clipping():
    port = 0x88
    tile = tile_of(port)
    case = Case("clipping", "Returns to port 0x88 pass the E2E and stage limits and are clipped and counted.")
    case.sweep()

    case.credit_return(1, port, 3, 0, 63)
    case.sync("E2E clipped once")
    case.check_e2e(port, 3)
    case.check_register(REG_RET_OVERFLOWS + tile, "RET_OVERFLOWS tile 2")

    case.credit_return(1, port, 3, 40, 0)
    case.sync("stage clipped once")
    case.check_stage(1, port)
    case.check_register(REG_RET_OVERFLOWS + tile, "RET_OVERFLOWS tile 2")

    case.credit_return(3, port, 5, 63, 63)
    case.sync("both pools clipped, counted twice")
    case.check_e2e(port, 5)
    case.check_stage(3, port)
    case.check_register(REG_RET_OVERFLOWS + tile, "RET_OVERFLOWS tile 2")

    # plane 0 borrows once, every lender is filled to its limit, then the repay clips the lender
    for index in range(33):
        case.request(port, index % 8, 0)
    case.sync("32 own grants and one borrowed")
    for plane in (1, 2, 3):
        case.credit_return(plane, port, 7, 63, 0, gap=0 if plane > 1 else 1)
    case.sync("three stage pools clipped")
    case.check_register(REG_RET_OVERFLOWS + tile, "RET_OVERFLOWS tile 2")
    case.credit_return(0, port, 0, 1, 0)
    case.sync("the repay clips the lender")
    case.check_ledger(port)
    for plane in range(4):
        case.check_stage(plane, port)
    case.check_register(REG_RET_OVERFLOWS + tile, "RET_OVERFLOWS tile 2")

    # pools above their swept values come back only with a sweep
    case.sweep()
    case.check_register(REG_RET_OVERFLOWS + tile, "RET_OVERFLOWS tile 2")
    case.end()
    return case


def return_burst(depth):
    port = 0xC9
    tile = tile_of(port)
    cls = 1
    clean = fcc_cycle.longest_clean_burst(depth)
    long_burst = 16
    drops = fcc_cycle.burst_drops(depth, long_burst)
    other = fcc_cycle.burst_drops(depth, long_burst, free_same_cycle=True)
    case = Case("return_burst", "All four lanes return to port 0xC9 class 1 (tile 3, E2E macro 18) every cycle: "
                "a %d-cycle burst drops nothing and a %d-cycle burst drops %d at RET_QUEUE_DEPTH %d."
                % (clean, long_burst, drops, depth))
    case.note.append("The drop count takes a queue slot as free from the cycle after its head is applied; "
                     "if the slot frees in the same cycle, %d are dropped." % other)
    case.write_register(REG_E2E_LIMIT, 0x400, "E2E_LIMIT 0x400, so no return is clipped")
    case.sweep()

    for burst in (clean, long_burst):
        for cycle in range(burst):
            for plane in range(4):
                case.credit_return(plane, port, cls, 0, 1, gap=1 if plane == 0 else 0)
        case.sync("queues drained")
        case.check_register(REG_RET_DROPS + tile, "RET_DROPS tile 3")
        case.check_e2e(port, cls)

    case.write_register(REG_E2E_LIMIT, REGISTER_RESET[REG_E2E_LIMIT], "E2E_LIMIT back to its reset value")
    case.sweep()
    case.end()
    return case


def same_word():
    port = 0x15
    case = Case("same_word", "Classes 0 and 1 of port 0x15 share one E2E word; updates of the two halves "
                "meet in adjacent cycles.")
    case.sweep()

    # grant then grant, on two lanes in one cycle, for different planes
    case.request(port, 0, 0, lane=0)
    case.request(port, 1, 1, gap=0, lane=1)
    case.sync()
    case.check_e2e(port, 0)

    # grant then return
    case.request(port, 0, 2, lane=0)
    case.return_cells(1, port, 1, 1)
    case.sync()
    case.check_e2e(port, 0)

    # return then grant
    case.return_cells(0, port, 0, 1)
    case.request(port, 1, 3, lane=1)
    case.sync()
    case.check_e2e(port, 0)

    # two returns into the two halves in one cycle
    case.return_cells(2, port, 0, 1)
    case.return_cells(3, port, 1, 1, gap=0)
    case.sync()
    case.check_e2e(port, 0)
    case.end()
    return case


def repay_reborrow():
    port = 0x2A
    case = Case("repay_reborrow", "Plane 0 of port 0x2A owes plane 1 one credit. A return on lane 0 repays it "
                "while a new request of plane 0 borrows again, at gaps of 0 to 7 cycles.")
    case.note.append("The ledger clears and then sets; the later return must repay plane 1 again.")
    case.write_register(REG_STAGE_BALANCE, 1, "STAGE_BALANCE 1")
    case.write_register(REG_STAGE_FLOOR, 0, "STAGE_FLOOR 0")
    case.sweep()
    for gap in range(8):
        # own grants empty planes 0, 2 and 3, then plane 0 borrows plane 1's credit
        case.request(port, 0, 0)
        case.request(port, 1, 2)
        case.request(port, 2, 3)
        case.request(port, 3, 0)
        case.sync()
        case.check_ledger(port)

        case.return_cells(0, port, 0, 1)
        case.request(port, 4, 0, gap=gap)
        case.sync("repaid, then borrowed again")
        case.check_ledger(port)
        case.check_stage(1, port)

        case.return_cells(0, port, 3, 1)
        case.sync("this return must repay plane 1")
        case.check_ledger(port)
        case.check_stage(0, port)
        case.check_stage(1, port)

        case.return_all()
        case.sync()
        for plane in range(4):
            case.check_stage(plane, port)
    case.end()
    return case


def build_all(depth):
    return [borrow_bound(), repay_order(), clipping(), return_burst(depth), same_word(), repay_reborrow()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    options = parser.parse_args()
    depth = fcc_cycle.package_queue_depth()
    stale = 0
    for case in build_all(depth):
        if case.replayer.output[-1].op != cases.OP_END:
            case.end()
        path = options.out / ("%s.hex" % case.name)
        note = case.note + ["RET_QUEUE_DEPTH %d. Format: Reference model, section Test cases." % depth]
        if options.check:
            current = path.read_text() if path.exists() else ""
            scratch = Path("/tmp") / ("gen_cases_%s.hex" % case.name)
            cases.write(scratch, case.name, case.replayer.output, note)
            if scratch.read_text() != current:
                print("STALE %s" % path)
                stale += 1
            scratch.unlink()
        else:
            options.out.mkdir(parents=True, exist_ok=True)
            cases.write(path, case.name, case.replayer.output, note)
            print("wrote %s: %d events, %d grants" % (path, len(case.replayer.output), case.grants()))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
