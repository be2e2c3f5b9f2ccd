#!/usr/bin/env python3
"""Mutants of the RTL made by hand in a copy of the tree, and the tests that judge them"""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BUILD = os.environ.get("MUTANT_BUILD", os.path.join(ROOT, "build", "mutants"))

REGS = "rtl/rtmr_regs.sv"
CATCH = ("      status_core_caught <= 1'b0;\n"
         "      status_core_steady <= 1'b0;\n")
SHOWN = "(core_ready && status_core_steady_sync && !status_blank)"
CLEAR = "    end else if (core_ready && status_toggle_sync && !status_seen) begin\n"
CORE_SIDE = "  assign core_side_rst_n = rst_n || core_rst_state_n;\n"
HELD_RESET = ("  always_ff @(posedge clk or negedge core_side_rst_n) begin\n"
              "    if (!core_side_rst_n) begin\n"
              "      status_held <= 4'd0;\n")
HELD_TAKE = "    end else if (core_ready && status_toggle_sync != status_seen) begin\n"
BLANK_RESET = ("  always_ff @(posedge clk or negedge core_side_rst_n) begin\n"
               "    if (!core_side_rst_n) begin\n"
               "      status_blank <= 1'b0;\n")
SNAP_CORE_RESET = ("  always_ff @(posedge clk or negedge core_side_rst_n) begin\n"
                   "    if (!core_side_rst_n) begin\n"
                   "      snap_core_toggle <= 1'b0;\n")
SNAP_TX_RESET = ("  always_ff @(posedge clk or negedge tx_side_rst_n) begin\n"
                 "    if (!tx_side_rst_n) begin\n"
                 "      snap_tx_toggle <= 1'b0;\n")
SNAP_TX_TAKE = ("    end else if (snapshot_take) begin\n"
                "      snap_tx_toggle <= !snap_tx_toggle;\n")
PENDING_RESET = "    if (!rst_n) begin\n      core_pending <= 1'b1;\n"
REGS_PROOF = {
    "top": "rtmr_regs",
    "files": ["rtl/rtmr_pkg.sv", "rtl/rtmr_sync.sv", "rtl/rtmr_clock_gate.sv", "rtl/rtmr_regs.sv"],
    "clocks": ["clk", "core_clk"],
    "resets": ["rst_n", "core_rst_state_n", "tx_rst_state_n"],
    "constants": ["test_mode"],
    "expect": "equivalent",
}

# Sign-off's survivors by number, as its report names them, and mutants of
# the STATUS catch of a core reset by name. Each has its edits as (file,
# text, new text), every text found exactly once, and the unit test that
# catches it, or the reason why none does. A proof unit is where the
# equivalence checker compares the mutant with the RTL. The core receiver is
# the only one with 10 bits, so mutant 11 picks it.
MUTANTS = {
    "15": {
        "change": "u_fec.u_lane0.u_syndrome_gate.enable stuck at 1 at pin GATE of "
                  "u_fec.u_lane2.u_syndrome_gate.u_cell",
        "edits": [("rtl/rtmr_fec.sv",
                   "    .in_symbols     ({in_word[55:48], in_word[23:16]}),\n"
                   "    .syndrome_enable(syndrome_enable),\n",
                   "    .in_symbols     ({in_word[55:48], in_word[23:16]}),\n"
                   "    .syndrome_enable(1'b1),\n")],
        "caught_by": "fec_clocks_p2",
    },
    "11": {
        "change": "u_core_cfg.loaded stuck at 1",
        "edits": [("rtl/rtmr_cfg_sink.sv",
                   "      data <= RESET_VALUE;\n      loaded <= 1'b0;\n",
                   "      data <= RESET_VALUE;\n      loaded <= (WIDTH == 10);\n")],
        "caught_by": "regs",
        "proof": {
            "top": "core_cfg_power",
            "files": ["rtl/rtmr_pkg.sv", "rtl/rtmr_sync.sv", "rtl/rtmr_cfg_sink.sv",
                      "rtl/rtmr_power_ctrl.sv", "tests/mutants/core_cfg_power.sv"],
            "clocks": ["clk"],
            "resets": ["rst_n"],
            "constants": [],
            "expect": "equivalent",
        },
    },
    "108": {
        "change": "u_regs.core_pending is never reset",
        # Survivor 108 of sign-off's draw on release 2.0's RTL, where no unit
        # test caught it: while core_clk runs, the reload level of the core
        # receiver starts the same transfer on the same edge, and the lockstep
        # sweep still finds no difference. Since the fix only the reset value
        # starts the transfer of the defaults to a core domain whose clock
        # stopped before the bc reset. The draw on the fixed RTL holds no such
        # mutant. The flag is held through the reset, so that the edit does
        # not depend on how the fix clears it.
        "edits": [(REGS, PENDING_RESET, "    if (!rst_n) begin\n      core_pending <= core_pending;\n")],
        "caught_by": "bc_stopped",
        # With the clocks free the checker finds the difference that a
        # stopped core_clk gives
        "proof": {
            "top": "regs_core_cfg",
            "files": ["rtl/rtmr_pkg.sv", "rtl/rtmr_sync.sv", "rtl/rtmr_reset_sync.sv",
                      "rtl/rtmr_clock_gate.sv", "rtl/rtmr_regs.sv", "rtl/rtmr_cfg_sink.sv",
                      "tests/mutants/regs_core_cfg.sv"],
            "clocks": ["bc_clk", "core_clk"],
            "resets": ["bc_rst_n", "core_rst_n"],
            "constants": ["test_mode"],
            "expect": "different",
        },
    },
    "111": {
        "change": "u_bypass.valid_1 stuck at 1",
        "edits": [("rtl/rtmr_bypass.sv", "    .enable   (in_valid || valid_1 || valid_2),\n",
                   "    .enable   (in_valid || 1'b1 || valid_2),\n"),
                  ("rtl/rtmr_bypass.sv", "      valid_2 <= valid_1;\n", "      valid_2 <= 1'b1;\n")],
        "caught_by": "bypass_path",
    },
    "catch_unreset": {
        "change": "u_regs.status_core_caught is never reset",
        "edits": [(REGS, CATCH, "      status_core_steady <= 1'b0;\n")],
        "caught_by": "status_catch",
    },
    "steady_unreset": {
        "change": "u_regs.status_core_steady is never reset",
        "edits": [(REGS, CATCH, "      status_core_caught <= 1'b0;\n")],
        "caught_by": "status_catch",
    },
    "steady_skips_catch": {
        "change": "u_regs.status_core_caught stuck at 1 in 'status_core_steady <= status_core_caught'",
        "edits": [(REGS, "      status_core_steady <= status_core_caught;\n",
                   "      status_core_steady <= 1'b1;\n")],
        "caught_by": "status_catch",
    },
    "steady_inverted": {
        "change": "u_regs.status_core_steady inverted at u_status_reset_sync",
        "edits": [(REGS, "    .in   (status_core_steady),\n", "    .in   (!status_core_steady),\n")],
        "caught_by": "status_catch",
    },
    "steady_stuck": {
        "change": "u_regs.status_core_steady stuck at 1 at u_status_reset_sync",
        "edits": [(REGS, "    .in   (status_core_steady),\n", "    .in   (1'b1),\n")],
        "caught_by": "status_catch",
    },
    "blank_unset": {
        "change": "'!status_core_steady_sync' stuck at 0 as the condition that sets u_regs.status_blank",
        "edits": [(REGS, "    end else if (!status_core_steady_sync) begin\n      status_blank <= 1'b1;\n",
                   "    end else if (1'b0) begin\n      status_blank <= 1'b1;\n")],
        "caught_by": "status_catch",
    },
    "blank_uncleared": {
        "change": "u_regs.status_blank never cleared after its reset",
        "edits": [(REGS, "      status_blank <= 1'b0;\n    end\n  end\n", "    end\n  end\n")],
        "caught_by": "status_catch",
    },
    "blank_unread": {
        "change": "u_regs.status_blank stuck at 0 in status_shown",
        "edits": [(REGS, SHOWN, "(core_ready && status_core_steady_sync)")],
        "caught_by": "status_catch",
    },
    "shown_steady": {
        "change": "u_regs.status_core_steady_sync stuck at 1 in status_shown",
        "edits": [(REGS, SHOWN, "(core_ready && !status_blank)")],
        "caught_by": "status_catch",
    },
    "shown_ready": {
        "change": "u_regs.core_ready stuck at 1 in status_shown",
        "edits": [(REGS, SHOWN, "(status_core_steady_sync && !status_blank)")],
        "caught_by": "status_reset",
        # On release 2.0's RTL only a late synchronizer cycle showed it, and
        # the checker found the register file equal with it. The copy now
        # outlives a bc reset alone, so a STATUS read in the two cycles
        # before core_ready rises again shows it where the RTL reads 0
        "proof": dict(REGS_PROOF, expect="different"),
    },
    "clear_toggle": {
        "change": "u_regs.status_toggle_sync stuck at 1 in the clear of u_regs.status_blank",
        "edits": [(REGS, CLEAR, "    end else if (core_ready && !status_seen) begin\n")],
        "caught_by": "status_catch",
    },
    "clear_seen": {
        "change": "u_regs.status_seen stuck at 0 in the clear of u_regs.status_blank",
        "edits": [(REGS, CLEAR, "    end else if (core_ready && status_toggle_sync) begin\n")],
        "caught_by": None,
        "reason": "the toggle falls before the blank can end, so only its rise meets the clear",
    },
    "clear_change": {
        "change": "the clear of u_regs.status_blank taken on any toggle change",
        "edits": [(REGS, CLEAR, "    end else if (core_ready && status_toggle_sync != status_seen) begin\n")],
        "caught_by": None,
        "reason": "the toggle falls before the blank can end, so only its rise meets the clear",
    },
    "clear_ready": {
        "change": "u_regs.core_ready stuck at 1 in the clear of u_regs.status_blank",
        "edits": [(REGS, CLEAR, "    end else if (status_toggle_sync && !status_seen) begin\n")],
        "caught_by": None,
        "reason": "status_shown holds 0 while core_ready is 0, and the first load after a reset "
                  "comes after core_ready has risen",
        "proof": REGS_PROOF,
    },
    "blank_reset_set": {
        "change": "u_regs.status_blank reset to 1",
        "edits": [(REGS, "    if (!core_side_rst_n) begin\n      status_blank <= 1'b0;\n",
                   "    if (!core_side_rst_n) begin\n      status_blank <= 1'b1;\n")],
        "caught_by": None,
        "reason": "the reset of the blank also clears u_status_reset_sync, which sets the blank on the "
                  "first edge anyway",
    },

    # Release 2.1's fix of a bc reset with core_clk or tx_clk stopped, one
    # mutant for every line that it changed
    "core_side_bc": {
        "change": "u_regs.core_side_rst_n follows the bc reset alone",
        "edits": [(REGS, CORE_SIDE, "  assign core_side_rst_n = rst_n;\n")],
        "caught_by": "bc_stopped",
    },
    "tx_side_bc": {
        "change": "u_regs.tx_side_rst_n follows the bc reset alone",
        "edits": [(REGS, "  assign tx_side_rst_n = rst_n || tx_rst_state_n;\n", "  assign tx_side_rst_n = rst_n;\n")],
        "caught_by": "bc_stopped",
    },
    "held_bc_reset": {
        "change": "u_regs.status_held reset by the bc reset alone",
        "edits": [(REGS, HELD_RESET,
                   "  always_ff @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) begin\n"
                   "      status_held <= 4'd0;\n")],
        "caught_by": "bc_stopped",
    },
    "held_reset_value": {
        "change": "u_regs.status_held reset to FEC mode (fec_path 1, power_state 3)",
        "edits": [(REGS, "      status_held <= 4'd0;\n", "      status_held <= 4'b1011;\n")],
        "caught_by": None,
        "reason": "the copy is reset only with the core domain, whose reset also clears "
                  "u_status_reset_sync, so the blank is set on the first edge after it and the copy "
                  "that ends the blank replaces the reset value on the same edge",
    },
    "held_cleared_unready": {
        "change": "u_regs.status_held cleared again while core_ready is 0, as in release 2.0",
        "edits": [(REGS, HELD_TAKE,
                   "    end else if (!core_ready) begin\n"
                   "      status_held <= 4'd0;\n"
                   "    end else if (status_toggle_sync != status_seen) begin\n")],
        "caught_by": "bc_stopped",
    },
    "held_unready": {
        "change": "u_regs.core_ready stuck at 1 in the load of u_regs.status_held",
        "edits": [(REGS, HELD_TAKE, "    end else if (status_toggle_sync != status_seen) begin\n")],
        "caught_by": None,
        "reason": "a copy taken while core_ready is 0 is never shown: status_shown reads 0 until "
                  "core_ready rises, after a core reset the blank holds until a copy loaded after it "
                  "replaces the held one, and after a bc reset the toggle's synchronizer and "
                  "status_seen both start at 0, so no copy is taken before core_ready rises",
    },
    "steady_sync_bc": {
        "change": "u_regs.u_status_reset_sync reset by the bc reset alone",
        "edits": [(REGS, "    .rst_n(core_side_rst_n),\n", "    .rst_n(rst_n),\n")],
        "caught_by": "bc_stopped",
    },
    "blank_bc_reset": {
        "change": "u_regs.status_blank reset by the bc reset alone",
        "edits": [(REGS, BLANK_RESET,
                   "  always_ff @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) begin\n"
                   "      status_blank <= 1'b0;\n")],
        "caught_by": None,
        "reason": "it changes STATUS only for a bc reset that falls after the core domain has left "
                  "reset and ends early enough for reads to resume before the first copy loaded after "
                  "the core reset is taken, about ten bc_clk cycles after core_rst_n rises; power_state "
                  "then shows the copy from before the core reset. No unit test places a bc reset there",
    },
    "core_toggle_flip": {
        "change": "u_regs.cfg_core_toggle inverted at a start, as in release 2.0, not set against the acknowledge",
        "edits": [(REGS, "        cfg_core_toggle <= !core_ack_sync;\n", "        cfg_core_toggle <= !cfg_core_toggle;\n")],
        "caught_by": "bc_stopped",
    },
    "tx_toggle_flip": {
        "change": "u_regs.cfg_tx_toggle inverted at a start, as in release 2.0, not set against the acknowledge",
        "edits": [(REGS, "        cfg_tx_toggle <= !tx_ack_sync;\n", "        cfg_tx_toggle <= !cfg_tx_toggle;\n")],
        "caught_by": "bc_stopped",
    },
    "snap_core_bc": {
        "change": "u_regs.snap_core_toggle reset by the bc reset alone",
        "edits": [(REGS, SNAP_CORE_RESET,
                   "  always_ff @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) begin\n"
                   "      snap_core_toggle <= 1'b0;\n")],
        "caught_by": "bc_stopped",
    },
    "snap_tx_bc": {
        "change": "u_regs.snap_tx_toggle reset by the bc reset alone",
        "edits": [(REGS, SNAP_TX_RESET,
                   "  always_ff @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) begin\n"
                   "      snap_tx_toggle <= 1'b0;\n")],
        "caught_by": "bc_stopped",
    },
    "snap_tx_reset_value": {
        "change": "u_regs.snap_tx_toggle reset to 1",
        "edits": [(REGS, "      snap_tx_toggle <= 1'b0;\n", "      snap_tx_toggle <= 1'b1;\n")],
        "caught_by": None,
        "reason": "the toggle is reset only with the tx domain, whose receiver takes the toggle it "
                  "finds in its first four cycles as acknowledged, without a capture, so the "
                  "handshake starts quiet at 1 as at 0",
    },
    "snap_tx_untaken": {
        "change": "u_regs.snapshot_take stuck at 0 at u_regs.snap_tx_toggle",
        "edits": [(REGS, SNAP_TX_TAKE, "    end else if (1'b0) begin\n      snap_tx_toggle <= !snap_tx_toggle;\n")],
        "caught_by": "bc_stopped",
    },
    "snap_tx_from_core": {
        "change": "u_regs.snap_tx_toggle set to the inverse of u_regs.snap_core_toggle at a SNAPSHOT",
        "edits": [(REGS, SNAP_TX_TAKE, "    end else if (snapshot_take) begin\n      snap_tx_toggle <= !snap_core_toggle;\n")],
        "caught_by": None,
        "reason": "the two toggles differ only after a bc reset that meets a reset of one counter "
                  "domain and not the other; no unit test writes SNAPSHOT after such a pair of resets, "
                  "after which the tx capture can be lost",
    },
    "core_pending_any_start": {
        "change": "u_regs.core_pending cleared by every start, as before the fix of design review V1",
        "edits": [(REGS, "      end else if (core_start && core_ack_sync == cfg_core_toggle) begin\n        core_pending <= 1'b0;\n",
                   "      end else if (core_start) begin\n        core_pending <= 1'b0;\n")],
        "caught_by": "bc_stopped",
    },
    "tx_pending_any_start": {
        "change": "u_regs.tx_pending cleared by every start, as before the fix of design review V1",
        "edits": [(REGS, "      end else if (tx_start && tx_ack_sync == cfg_tx_toggle) begin\n        tx_pending <= 1'b0;\n",
                   "      end else if (tx_start) begin\n        tx_pending <= 1'b0;\n")],
        "caught_by": "bc_stopped",
    },
}

# What the unit tests read from the tree
TREE = ["design.json", "rtl", "tests/unit", "tests/cases"]


def make_copy(name, folder, stream):
    """Copy the tree's sources to folder and apply one mutant there."""
    mutant = MUTANTS[name]
    if os.path.exists(folder):
        shutil.rmtree(folder)
    for part in TREE:
        source = os.path.join(ROOT, part)
        target = os.path.join(folder, part)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(source, target)
    for file_name, text, new_text in mutant["edits"]:
        path = os.path.join(folder, file_name)
        with open(path) as handle:
            content = handle.read()
        count = content.count(text)
        if count != 1:
            raise SystemExit("FAIL: mutant %s: its text is found %d times in %s" % (name, count, file_name))
        with open(path, "w") as handle:
            handle.write(content.replace(text, new_text))
    print("mutant %s: %s, applied in %s" % (name, mutant["change"], folder), file=stream, flush=True)


def rename_modules(folder, suffix, units):
    """Give every module and package of the copy's RTL and of the units a suffix,
    so that the copy can run beside the RTL. Each unit is copied into the copy's rtl/."""
    rtl = os.path.join(folder, "rtl")
    for unit in units:
        shutil.copy(unit, rtl)
    names = []
    for file_name in sorted(os.listdir(rtl)):
        with open(os.path.join(rtl, file_name)) as handle:
            names += re.findall(r"^\s*(?:module|package)\s+(\w+)", handle.read(), re.M)
    pattern = re.compile(r"\b(%s)\b" % "|".join(names))
    for file_name in sorted(os.listdir(rtl)):
        path = os.path.join(rtl, file_name)
        with open(path) as handle:
            content = handle.read()
        with open(path, "w") as handle:
            handle.write(pattern.sub(lambda match: match.group(1) + suffix, content))
    return names


def run_units(name, folder, only):
    """Run unit tests on the copy, and return the names of those that failed."""
    command = [sys.executable, os.path.join(folder, "tests/unit/run_all.py"),
               "--build", os.path.join(folder, "unit"), "--jobs", "4"]
    if only:
        command += ["--only"] + only
    print("mutant %s: running %s" % (name, " ".join(only) if only else "every unit test"), flush=True)
    result = subprocess.run(command, cwd=folder, stdin=subprocess.DEVNULL,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="", flush=True)
    return re.findall(r"^FAIL (\S+)", result.stdout, re.M)


def print_proof(name, folder):
    """Print the proof unit of a mutant as shell variables, with the files of
    the RTL and those of the copy, which are the RTL's where the copy has none."""
    proof = MUTANTS[name].get("proof")
    if not proof:
        raise SystemExit("FAIL: mutant %s has no proof unit" % name)
    changed = [os.path.join(folder, file_name) if os.path.exists(os.path.join(folder, file_name))
               else os.path.join(ROOT, file_name) for file_name in proof["files"]]
    print("unit_top=%s" % proof["top"])
    print("unit_files='%s'" % " ".join(os.path.join(ROOT, file_name) for file_name in proof["files"]))
    print("unit_changed_files='%s'" % " ".join(changed))
    print("unit_clocks='%s'" % " ".join(proof["clocks"]))
    print("unit_resets='%s'" % " ".join(proof["resets"]))
    print("unit_constants='%s'" % " ".join(proof["constants"]))
    print("unit_expect=%s" % proof["expect"])


def catch(name, folder):
    """Run the unit test that must catch a mutant, and return whether it did."""
    caught_by = MUTANTS[name]["caught_by"]
    if not caught_by:
        print("mutant %s: no unit test catches it: %s" % (name, MUTANTS[name]["reason"]))
        return True
    failed = run_units(name, folder, [caught_by])
    if caught_by in failed:
        print("PASS: mutant %s caught by %s" % (name, caught_by))
        return True
    print("FAIL: mutant %s not caught by %s" % (name, caught_by))
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["copy", "catch", "units", "proof"],
                        help="copy: make the changed copy; catch: run the unit test that must catch "
                             "the mutant; units: run every unit test on the copy; proof: make the copy "
                             "and print its proof unit as shell variables")
    parser.add_argument("name", choices=sorted(MUTANTS) + ["all"],
                        help="a mutant, or with catch every mutant")
    parser.add_argument("--folder", help="folder of the copy (NAME in MUTANT_BUILD, or in build/mutants)")
    parser.add_argument("--suffix", help="with copy: rename every module with this suffix")
    parser.add_argument("--unit", action="append", default=[],
                        help="with --suffix: a wrapper to copy and rename with the RTL")
    args = parser.parse_args()

    # Judge every mutant in a copy of its own
    if args.name == "all":
        if args.action != "catch":
            parser.error("all goes only with catch")
        missed = []
        for name in MUTANTS:
            folder = os.path.join(BUILD, name)
            make_copy(name, folder, sys.stdout)
            if not catch(name, folder):
                missed.append(name)
        if missed:
            print("FAIL: mutants not caught: %s" % " ".join(missed))
            return 1
        print("PASS: %d mutants caught or answered" % len(MUTANTS))
        return 0

    # Keep the output of proof for the shell, and report on the error stream
    folder = os.path.abspath(args.folder or os.path.join(BUILD, args.name))
    make_copy(args.name, folder, sys.stderr if args.action == "proof" else sys.stdout)
    if args.suffix:
        renamed = rename_modules(folder, args.suffix, [os.path.abspath(unit) for unit in args.unit])
        print("mutant %s: %d modules renamed with %s" % (args.name, len(renamed), args.suffix))
    if args.action == "copy":
        return 0
    if args.action == "proof":
        print_proof(args.name, folder)
        return 0
    if args.action == "catch":
        return 0 if catch(args.name, folder) else 1
    failed = run_units(args.name, folder, None)
    print("mutant %s: caught by %s" % (args.name, " ".join(sorted(failed)) if failed else "no unit test"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
