# ============================================================================
# trace_compare.py : field by field comparison of two port traces
# ============================================================================

import argparse
import os
import sys

# Fields of a core line, counted from the word "core"
CORE_FIELDS = ("core", "edge", "rst_core_n", "stave_tvalid", "stave_tready", "stave_tdata", "stave_tuser",
               "beam_tvalid", "beam_tready", "beam_tdata", "beam_tuser", "beam_tlast", "scan_en", "scan_mode",
               "scan_in", "scan_out")
STAVE_VALID, STAVE_DATA, STAVE_USER = 3, 5, 6
VALID, READY, DATA, LAST = 7, 8, 9, 11

# Fields of a register line, counted from the word "reg"
REG_FIELDS = ("reg", "edge", "rst_reg_n", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata")
RESET, REQUEST, WRITE, ADDRESS, WRITE_DATA, ACK, READ_DATA = 2, 3, 4, 5, 6, 7, 8

# ID bits 31:8 at the bench's three lanes
ID_ADDRESS = 0x0000
ID_UPPER = 0x5AB003

# Cases whose beam words a run sends, in order, where a revision can change them
RUN_CASES = {
    "zones": ["zones"],
    "stress": ["stress", "zone_sweep", "settings", "order_full"],
}


def expected_words(path):
    words = []
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            words.append(line.split())
    return words


def snapshots_of(words):
    snapshot = 0
    result = []
    for word in words:
        result.append(snapshot)
        if word[1] == "1":
            snapshot += 1
    return result, snapshot


def revision_snapshots(case_dir, run):
    """Snapshots of the run's beam stream whose expected words differ between the revisions."""
    affected = []
    offset = 0
    for case in RUN_CASES.get(run, []):
        base_words = expected_words(os.path.join(case_dir, case, "expected_a.txt"))
        eco_words = expected_words(os.path.join(case_dir, case, "expected_eco.txt"))
        if len(base_words) != len(eco_words):
            sys.exit(f"TRACE COMPARE FAIL the expected files of {case} hold different numbers of words")
        word_snapshot, count = snapshots_of(base_words)
        affected += sorted({offset + word_snapshot[index]
                            for index, (a, b) in enumerate(zip(base_words, eco_words)) if a != b})
        offset += count
    return affected


def hex_value(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


class Comparison:
    """One run of the reference against one run of the candidate, each clock's lines in turn.

    inserted holds candidate lines that the reference lacks. They are taken
    out before the comparison, and from the first of them on the bench's
    random fill of idle inputs is not compared, because the bench draws it
    at other times once its sequence has moved.
    """

    def __init__(self, run, reference_id, candidate_id, beam_snapshots, inserted=()):
        self.run = run
        self.reference_id = reference_id
        self.candidate_id = candidate_id
        self.beam_snapshots = set(beam_snapshots)
        self.inserted = list(inserted)
        self.faults = []
        self.differing_snapshots = set()
        self.id_reads = 0
        self.id_differences = 0
        self.idle_differences = 0

    def fault(self, number, text, reference_line, candidate_line):
        self.faults.append((number, text, reference_line, candidate_line))

    def streams(self, lines, name):
        result = {"core": [], "reg": []}
        for number, line in enumerate(lines, 1):
            fields = line.split()
            kind = fields[0] if fields else ""
            expected = CORE_FIELDS if kind == "core" else REG_FIELDS if kind == "reg" else ()
            if not expected or len(fields) != len(expected):
                self.fault(number, f"unreadable line in the {name}", line if name == "reference" else "",
                           line if name == "candidate" else "")
                continue
            result[kind].append((number, line, fields))
        return result

    def compare(self, reference_lines, candidate_lines):
        reference = self.streams(reference_lines, "reference")
        candidate = self.streams(candidate_lines, "candidate")

        # Lines that the candidate holds in addition
        idle_from = {"core": None, "reg": None}
        for text in self.inserted:
            kind = text.split()[0]
            if kind not in candidate:
                self.fault(0, f"unreadable listed line: {text}", "", text)
                continue
            found = [index for index, (_, line, _) in enumerate(candidate[kind]) if line == text]
            if len(found) != 1:
                self.fault(0, f"the candidate holds the listed line {len(found)} times: {text}", "", text)
                continue
            if idle_from[kind] is None:
                idle_from[kind] = found[0]
            del candidate[kind][found[0]]

        for kind, compare_stream in (("core", self.compare_core), ("reg", self.compare_reg)):
            if len(reference[kind]) != len(candidate[kind]):
                self.fault(0, f"the traces have {len(reference[kind])} and {len(candidate[kind])} {kind} lines",
                           "", "")
            start = idle_from[kind] if idle_from[kind] is not None else len(reference[kind])
            compare_stream(reference[kind], candidate[kind], start)
        self.faults.sort(key=lambda fault: fault[0])
        return self

    def compare_core(self, reference, candidate, idle_from):
        # The beam word on the port belongs to the snapshot of the last word
        # sent, or of the word waiting to be sent.
        completed = 0
        last_sent_snapshot = 0
        idle = {STAVE_DATA, STAVE_USER}
        for index, ((number, reference_line, ours), (_, candidate_line, theirs)) in enumerate(zip(reference, candidate)):
            valid = ours[VALID] == "1"
            snapshot = completed if valid else last_sent_snapshot
            differing = [i for i in range(2, len(CORE_FIELDS)) if ours[i] != theirs[i]]
            if (index >= idle_from and ours[STAVE_VALID] == "0" and theirs[STAVE_VALID] == "0" and differing
                    and set(differing) <= idle):
                self.idle_differences += 1
                differing = []
            others = [i for i in differing if i != DATA]
            if others:
                self.fault(number, "core ports differ: " + ", ".join(CORE_FIELDS[i] for i in others),
                           reference_line, candidate_line)
            elif differing:
                if snapshot in self.beam_snapshots:
                    self.differing_snapshots.add(snapshot)
                else:
                    self.fault(number, f"beam_tdata differs in snapshot {snapshot}", reference_line, candidate_line)
            if valid and ours[READY] == "1":
                last_sent_snapshot = completed
                if ours[LAST] == "1":
                    completed += 1

    def compare_reg(self, reference, candidate, idle_from):
        # The port's request level and the address captured with it, rebuilt
        # from the reference's pins. reg_rdata loads only where reg_ack rises.
        # After a read it holds the word of the captured address, and a write
        # reloads the core's last read word, which keeps its address unless
        # the value changes.
        request_level = False
        captured = None
        ack_before = "0"
        rdata_before = None
        source = None
        idle = {WRITE, ADDRESS, WRITE_DATA}
        expected_ids = (f"{ID_UPPER << 8 | self.reference_id:08x}", f"{ID_UPPER << 8 | self.candidate_id:08x}")
        for index, ((number, reference_line, ours), (_, candidate_line, theirs)) in enumerate(zip(reference, candidate)):
            if ours[RESET] != "1":
                request_level = False
            elif not request_level and ours[ACK] == "0" and ours[REQUEST] == "1":
                request_level = True
                captured = (ours[WRITE], hex_value(ours[ADDRESS]))
            elif request_level and ours[ACK] == "1" and ours[REQUEST] == "0":
                request_level = False
            if ours[ACK] == "1" and ack_before != "1":
                if captured is not None and captured[0] == "0":
                    source = captured[1]
                    if source == ID_ADDRESS:
                        self.id_reads += 1
                elif ours[READ_DATA] != rdata_before:
                    source = None
            ack_before = ours[ACK]
            rdata_before = ours[READ_DATA]

            differing = [i for i in range(2, len(REG_FIELDS)) if ours[i] != theirs[i]]
            if index >= idle_from and ours[REQUEST] == "0" and theirs[REQUEST] == "0" and set(differing) & idle:
                self.idle_differences += 1
                differing = [i for i in differing if i not in idle]
            others = [i for i in differing if i != READ_DATA]
            if others:
                self.fault(number, "register port differs: " + ", ".join(REG_FIELDS[i] for i in others),
                           reference_line, candidate_line)
            elif differing:
                if source == ID_ADDRESS and (ours[READ_DATA], theirs[READ_DATA]) == expected_ids:
                    self.id_differences += 1
                else:
                    self.fault(number, "reg_rdata differs outside an ID read of the two revisions",
                               reference_line, candidate_line)


def show(inserted, reference_lines, candidate_lines, context):
    """The listed lines of the candidate with the clk_reg edges around them in both traces."""
    for text in inserted:
        if text.split()[0] != "reg" or text not in candidate_lines:
            continue
        edge = int(text.split()[1])
        print(f"  clk_reg edges {edge - context} to {edge + context}, fields {' '.join(REG_FIELDS[2:])}")
        for name, lines in (("release", reference_lines), ("fixed", candidate_lines)):
            for line in lines:
                fields = line.split()
                if fields[0] == "reg" and edge - context <= int(fields[1]) <= edge + context:
                    mark = "+" if line in inserted else " "
                    print(f"    {name:<8}{mark} {line}")


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two revisions field by field.")
    parser.add_argument("--reference", required=True, help="folder of the reference's RUN.trace files")
    parser.add_argument("--candidate", required=True, help="folder of the candidate's RUN.trace files")
    parser.add_argument("--reference-id", required=True, type=lambda text: int(text, 16),
                        help="bits 7:0 of ID in the reference")
    parser.add_argument("--candidate-id", required=True, type=lambda text: int(text, 16),
                        help="bits 7:0 of ID in the candidate")
    parser.add_argument("--cases", default="tests/cases", help="folder of the test cases")
    parser.add_argument("--eco", action="store_true",
                        help="the two differ in the ECO, so beam words may differ where the cases' "
                             "expected_eco.txt does")
    parser.add_argument("--allow", action="append", default=[], metavar="RUN=FILE",
                        help="run whose candidate trace holds the lines of FILE in addition")
    parser.add_argument("--show", type=int, default=0, metavar="EDGES",
                        help="print the clk_reg edges around each listed line")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    inserted = {}
    for entry in arguments.allow:
        run, _, path = entry.partition("=")
        if not os.path.isfile(path):
            sys.exit(f"TRACE COMPARE FAIL no list of inserted lines {path}")
        inserted[run] = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
        if not inserted[run]:
            sys.exit(f"TRACE COMPARE FAIL {path} lists no lines")

    failed = False
    id_total = 0
    for run in arguments.runs:
        paths = [os.path.join(folder, f"{run}.trace") for folder in (arguments.reference, arguments.candidate)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            print(f"run {run}: no trace {missing[0]}")
            failed = True
            continue
        reference_lines, candidate_lines = (open(path).read().splitlines() for path in paths)
        beam_snapshots = revision_snapshots(arguments.cases, run) if arguments.eco else []
        comparison = Comparison(run, arguments.reference_id, arguments.candidate_id, beam_snapshots,
                                inserted.get(run, []))
        comparison.compare(reference_lines, candidate_lines)
        id_total += comparison.id_reads

        faults = comparison.faults
        if sorted(comparison.differing_snapshots) != sorted(beam_snapshots):
            faults.append((0, f"beam words differ in snapshots {sorted(comparison.differing_snapshots)}, "
                              f"expected {beam_snapshots}", "", ""))
        if arguments.reference_id != arguments.candidate_id and comparison.id_differences == 0:
            faults.append((0, f"no ID read differs, of {comparison.id_reads}", "", ""))

        if not faults:
            snapshots = sorted(comparison.differing_snapshots)
            text = f"run {run}: {comparison.id_reads} ID reads, {comparison.id_differences} clk_reg edges with an ID differ"
            if snapshots:
                text += f", and the beam words of snapshot {', '.join(map(str, snapshots))}"
            if run in inserted:
                text += (f"; the {len(inserted[run])} listed lines are inserted, and after them "
                         f"{comparison.idle_differences} lines differ only in the bench's fill of idle inputs")
            print(text)
            if run in inserted and arguments.show:
                show(inserted[run], reference_lines, candidate_lines, arguments.show)
            continue

        failed = True
        print(f"run {run}: differs beyond the ID reads{', the ECO' if arguments.eco else ''}"
              f"{' and the listed lines' if run in inserted else ''}")
        for number, text, reference_line, candidate_line in faults[:10]:
            print(f"  line {number}: {text}")
            if reference_line or candidate_line:
                print(f"    reference: {reference_line}")
                print(f"    candidate: {candidate_line}")
        if len(faults) > 10:
            print(f"  and {len(faults) - 10} more")

    if failed:
        print("TRACE COMPARE FAIL")
        return 1
    if id_total == 0:
        print("TRACE COMPARE FAIL no run read ID")
        return 1
    print(f"TRACE COMPARE PASS {len(arguments.runs)} runs, {id_total} ID reads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
