#!/usr/bin/env python3
# ============================================================================
# gate_enable_mutants.py : clock gate enable mutants, runs and verdicts
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

# ============================================================================
# Enable terms
# ============================================================================

# Each statement is given as written and as a template in which every term
# stands as {name}. A term with lanes is drawn once for each lane of the
# generate loop whose index is lane.
RELEASE_TERMS = [
    {"gate": "SRAMs", "file": "sram_512x32.sv",
     "text": "assign gate_enable = select | select_q;",
     "template": "assign gate_enable = {select} | {select_q};",
     "terms": {"select": "select", "select_q": "select_q"}},
    {"gate": "channelizer datapath", "file": "channelizer.sv", "proof": "twoway", "seconds": 1500,
     "text": "assign datapath_enable = rst_n ? advance : (|{fir_tag_registers, fft_tag_registers});",
     "template": "assign datapath_enable = {rst_n} ? {advance} : {tag_flags};",
     "terms": {"rst_n": "rst_n", "advance": "advance",
               "tag_flags": "(|{fir_tag_registers, fft_tag_registers})"}},
    {"gate": "channelizer datapath", "file": "channelizer.sv", "proof": "twoway", "seconds": 1500,
     "text": "assign advance         = read_valid || flushing;",
     "template": "assign advance         = {read_valid} || {flushing};",
     "terms": {"read_valid": "read_valid", "flushing": "flushing"}},
    {"gate": "lane", "file": "rotation_array.sv", "lanes": 3, "proof": "lanes", "seconds": 120,
     "text": "assign gate_enable = rst_n ? clock_enable : markers_set;",
     "template": "assign gate_enable = {rst_n} ? {clock_enable} : {markers_set};",
     "terms": {"rst_n": "rst_n", "clock_enable": "clock_enable", "markers_set": "markers_set"}},
    {"gate": "lane", "file": "rotation_array.sv", "lanes": 3, "proof": "lanes", "seconds": 120,
     "text": "clock_enable <= lane_use[lane] | busy;",
     "template": "clock_enable <= {lane_use} | {busy};",
     "terms": {"lane_use": "lane_use[lane]", "busy": "busy"}},
    {"gate": "configuration", "file": "register_file.sv",
     "text": "assign config_enable = write_access | ~rst_n;",
     "template": "assign config_enable = {write_access} | {not_rst_n};",
     "terms": {"write_access": "write_access", "not_rst_n": "~rst_n"}},
    {"gate": "recombiner", "file": "recombiner.sv",
     "text": "assign datapath_busy = beam_rd_en || (|data_valid) || sum_valid;",
     "template": "assign datapath_busy = {beam_rd_en} || {data_valid} || {sum_valid};",
     "terms": {"beam_rd_en": "beam_rd_en", "data_valid": "(|data_valid)", "sum_valid": "sum_valid"}},
    {"gate": "stave FIFO", "file": "stave_ingress.sv",
     "text": ".enable      (push),",
     "template": ".enable      ({push}),",
     "terms": {"push": "push"}},
]

# The four mutants that sign-off drew into the flag logic of the first form
# of the gate enables (commit e300c09), each with the change of its draw.
# The butterfly's draw is one bit of a reduction in stage a alone, so that
# statement is rewritten with the bit apart, and the mutant acts only in the
# instance that ends in its scope.
FIRST_FORM_COMMIT = "e300c090dbc833ca19fad1a93160d1a21f9e9000"
FIRST_FORM_TERMS = [
    {"gate": "channelizer datapath", "file": "channelizer_butterfly.sv",
     "text": "assign tags_set = (|out_position) | (|out_tag) | (|last_tag);",
     "rewritten": "assign tags_set = (|out_position) | (|out_tag) | (|{last_tag[5:2], last_tag[1], last_tag[0]});",
     "template": "assign tags_set = (|out_position) | (|out_tag) | (|{{last_tag[5:2], {last_tag_1}, last_tag[0]}});",
     "terms": {"last_tag_1": "last_tag[1]"}, "changes": ["stuck at 1"],
     "scope": ".u_channelizer.u_fft.u_stage_a"},
    {"gate": "channelizer datapath", "file": "channelizer_twiddle.sv",
     "text": "assign tags_set = (|operand_position) | (|operand_tag) | (|product_position) | (|product_tag)\n",
     "template": "assign tags_set = (|operand_position) | (|operand_tag) | (|product_position) | {product_tag}\n",
     "terms": {"product_tag": "(|product_tag)"}, "changes": ["inverted"]},
    {"gate": "channelizer datapath", "file": "channelizer_fft.sv",
     "text": "assign tags_set = a_tags_set | b_tags_set | c_tags_set | d_tags_set | e_tags_set;",
     "template": "assign tags_set = {abc_tags_set} | d_tags_set | e_tags_set;",
     "terms": {"abc_tags_set": "a_tags_set | b_tags_set | c_tags_set"}, "changes": ["inverted"]},
    {"gate": "channelizer datapath", "file": "channelizer.sv", "proof": "twoway", "seconds": 1500,
     "text": "assign datapath_enable = advance || (!rst_n && (fir_tags_set || fft_tags_set));",
     "template": "assign datapath_enable = advance || ({not_rst_n} && (fir_tags_set || fft_tags_set));",
     "terms": {"not_rst_n": "!rst_n"}, "changes": ["stuck at 0"]},
]

# Survivors that a proof shows to change no port, by file, term and change:
# the state in which each costs clock power
POWER_STATES = {
    ("channelizer.sv", "rst_n", "stuck at 1"):
        "none in silicon, where the reset clears advance at once and the gate stays shut; "
        "a simulation that starts in reset with advance low keeps the tags it started with",
    ("channelizer.sv", "not_rst_n", "stuck at 0"):
        "none in silicon, where the reset clears advance at once and the gate stays shut; "
        "a simulation that starts in reset with advance low keeps the tags it started with",
    ("recombiner.sv", "beam_rd_en", "stuck at 1"): "gate open at every edge, idle and in reset",
    ("recombiner.sv", "data_valid", "stuck at 1"): "gate open at every edge, idle and in reset",
    ("recombiner.sv", "sum_valid", "stuck at 1"): "gate open at every edge, idle and in reset",
    ("rotation_array.sv", "clock_enable", "stuck at 1"): "lane gate open at every edge outside reset, idle lane included",
    ("rotation_array.sv", "lane_use", "stuck at 1"): "lane gate open at every edge outside reset, idle lane included",
    ("rotation_array.sv", "busy", "stuck at 1"): "lane gate open at every edge outside reset, idle lane included",
}

FORMS = {"release": RELEASE_TERMS, "first": FIRST_FORM_TERMS}
CHANGES = ["stuck at 0", "stuck at 1", "inverted"]

# ============================================================================
# Copy with mutants
# ============================================================================


def mutant_table(form):
    """Rows of (id, gate, file, term, lane, change), numbered from 1."""
    rows = []
    for statement in FORMS[form]:
        for name in statement["terms"]:
            for lane in range(statement.get("lanes", 1)):
                for change in statement.get("changes", CHANGES):
                    rows.append({"gate": statement["gate"], "file": statement["file"],
                                 "term": statement["terms"][name], "name": name,
                                 "lane": lane if "lanes" in statement else None,
                                 "change": change, "text": statement["text"],
                                 "scope": statement.get("scope")})
    for number, row in enumerate(rows, start=1):
        row["id"] = number
    return rows


def select_expression(rows, statement, name):
    """The term as a select on gate_mutant, with the term as written last."""
    term = statement["terms"][name]
    mine = [row for row in rows if row["text"] == statement["text"] and row["name"] == name
            and row["lane"] in (None, 0)]
    if not mine:
        raise SystemExit(f"GATE PROBE FAIL no mutant row for {name}")
    lane_offset = f" + {len(mine)} * lane" if "lanes" in statement else ""
    values = {"stuck at 0": "1'b0", "stuck at 1": "1'b1", "inverted": f"~({term})"}
    arms = [f"(gate_mutant == ({row['id']}{lane_offset})) ? {values[row['change']]} : " for row in mine]
    return "(" + "".join(arms) + f"({term}))"


def declaration(rows, file, fixed):
    if fixed is not None:
        if any(row["scope"] and row["id"] == fixed for row in rows):
            raise SystemExit(f"GATE PROBE FAIL mutant {fixed} acts in one instance, which a fixed copy can't hold")
        return [f"  localparam int gate_mutant = {fixed};", ""]
    scoped = [row for row in rows if row["file"] == file and row["scope"]]
    lines = ["  int gate_mutant;"] + (["  string gate_path;"] if scoped else []) + ["",
             "  initial begin",
             "    if (!$value$plusargs(\"gate_mutant=%d\", gate_mutant)) begin",
             "      gate_mutant = 0;",
             "    end"]
    # A mutant with a scope is cleared in every other instance, and the
    # one that keeps it says so, which the runs check. The path is taken
    # outside any named block, which would add its own name.
    if scoped:
        lines += ["    gate_path = $sformatf(\"%m\");"]
    for row in scoped:
        scope = row["scope"]
        lines += [f"    if (gate_mutant == {row['id']}) begin",
                  f"      if (gate_path.len() >= {len(scope)} && "
                  f"gate_path.substr(gate_path.len() - {len(scope)}, gate_path.len() - 1) == \"{scope}\") begin",
                  "        $display(\"GATE MUTANT %0d IN %s\", gate_mutant, gate_path);",
                  "      end else begin",
                  "        gate_mutant = 0;",
                  "      end",
                  "    end"]
    return lines + ["  end", ""]


def write_copy(form, source_dir, out_dir, fixed):
    rows = mutant_table(form)
    os.makedirs(out_dir, exist_ok=True)
    by_file = {}
    for statement in FORMS[form]:
        by_file.setdefault(statement["file"], []).append(statement)

    for name in sorted(os.listdir(source_dir)):
        if not name.endswith(".sv"):
            continue
        with open(os.path.join(source_dir, name)) as handle:
            text = handle.read()
        for statement in by_file.get(name, []):
            written = statement.get("rewritten", statement["text"])
            if statement["template"].format(**statement["terms"]) != written:
                raise SystemExit(f"GATE PROBE FAIL the template of '{statement['text']}' differs from it")
            if text.count(statement["text"]) != 1:
                raise SystemExit(f"GATE PROBE FAIL {name} holds '{statement['text']}' "
                                 f"{text.count(statement['text'])} times, not once")
            selects = {term: select_expression(rows, statement, term) for term in statement["terms"]}
            text = text.replace(statement["text"], statement["template"].format(**selects))
        if name in by_file:
            lines = text.split("\n")
            header = next((i for i, line in enumerate(lines) if line.startswith("module ")), None)
            if header is None:
                raise SystemExit(f"GATE PROBE FAIL {name} has no module line")
            close = next((i for i in range(header, len(lines)) if lines[i].strip() == ");"), None)
            if close is None:
                raise SystemExit(f"GATE PROBE FAIL {name} has no closing line of its ports")
            lines[close + 1:close + 1] = [""] + declaration(rows, name, fixed)
            text = "\n".join(lines)
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.write(text)

    missing = set(by_file) - set(os.listdir(source_dir))
    if missing:
        raise SystemExit(f"GATE PROBE FAIL {source_dir} lacks {', '.join(sorted(missing))}")
    return rows


def describe(row):
    lane = f" of lane {row['lane']}" if row["lane"] is not None else ""
    return f"{row['term']}{lane}"


# ============================================================================
# Bench runs
# ============================================================================

# The zeros and ones starts take the seed that sign-off gives its own runs.
STARTS = [("zeros", ["+verilator+rand+reset+0", "+verilator+seed+1"]),
          ("seed 1", ["+verilator+rand+reset+2", "+verilator+seed+1"]),
          ("seed 2", ["+verilator+rand+reset+2", "+verilator+seed+2"]),
          ("seed 3", ["+verilator+rand+reset+2", "+verilator+seed+3"]),
          ("ones", ["+verilator+rand+reset+1", "+verilator+seed+1"])]
PROOF_THREADS = 1
PROOF_SECONDS = 300
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed")


def judge_run(binary, plusargs, start, period, log, seconds):
    """One bench run: None when it passes, else the reason it failed."""
    command = [binary] + plusargs.split() + [f"+period_ns={period}"] + start
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=seconds, text=True, errors="replace")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log, "w") as handle:
            handle.write(output)
        return f"hang, killed after {seconds} s"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    lines = [line for line in result.stdout.splitlines()
             if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    failures = [line for line in lines if FAILURE.search(line)]
    if result.returncode == 0 and last == "BENCH PASS" and not failures:
        return None
    assertion = next((line for line in failures if "Assertion failed" in line or
                      re.search(r"%Error: .*\.sv:\d+", line)), None)
    if assertion:
        return "assertion: " + re.sub(r"^\[\d+\]\s*", "", assertion.strip())
    if failures:
        return failures[0].strip()
    return f"exit {result.returncode}, last line '{last}'"


def run_mutant(binary, runs, period, work, mutant, scoped, seconds):
    """Every run from every start until one fails."""
    folder = os.path.join(work, f"mutant_{mutant}")
    os.makedirs(folder, exist_ok=True)
    judged = 0
    for start_name, start in STARTS:
        for index, plusargs in enumerate(runs, start=1):
            log = os.path.join(folder, f"run_{index}_{start_name.replace(' ', '')}.log")
            reason = judge_run(binary, f"{plusargs} +gate_mutant={mutant}", start, period, log, seconds)
            judged += 1
            if scoped:
                with open(log, errors="replace") as handle:
                    places = sum(line.startswith(f"GATE MUTANT {mutant} IN ") for line in handle)
                if places != 1:
                    return {"verdict": "error", "run": plusargs.lstrip("+"), "start": start_name,
                            "reason": f"the mutant acts in {places} instances, not one", "log": log}
            if reason:
                return {"verdict": "caught", "run": plusargs.lstrip("+"), "start": start_name,
                        "reason": reason, "judged": judged, "log": log}
    return {"verdict": "survived", "judged": judged}


def run_baseline(pool, binary, runs, period, work, seconds):
    """Every run from every start with no mutant: the failures."""
    folder = os.path.join(work, "baseline")
    os.makedirs(folder, exist_ok=True)
    futures = {}
    for start_name, start in STARTS:
        for index, plusargs in enumerate(runs, start=1):
            log = os.path.join(folder, f"run_{index}_{start_name.replace(' ', '')}.log")
            futures[pool.submit(judge_run, binary, plusargs, start, period, log, seconds)] = \
                (plusargs.lstrip("+"), start_name, log)
    failures = []
    for future, (run, start_name, log) in futures.items():
        reason = future.result()
        if reason:
            failures.append({"run": run, "start": start_name, "text": f"{run}, {start_name}: {reason} ({log})"})
    return failures, len(futures)


# The lane check reads the sequencer and both copies of the array, with the
# RTL's concurrent assertions left out, which the formal reader does not take.
LANE_CHECK = "tests/formal/lane_clock_check.sby"
LANE_ORIGINALS = ["reset_sync.sv", "clock_gate.sv", "prefix_adder.sv", "focus_sequencer.sv",
                  "rotation_lane.sv", "rotation_array.sv"]
LANE_SUPPORT = ["tests/formal/sram_gate_models.sv", "tests/formal/lane_clock_check.sv"]


def without_assertions(source, target, renames=()):
    kept = []
    skipping = False
    with open(source) as handle:
        for line in handle:
            if not skipping and re.match(r"\s*property ", line):
                skipping = True
            if skipping:
                if "$error(" in line:
                    skipping = False
                continue
            for name in renames:
                line = re.sub(rf"\b{name}\b", f"{name}_mutant", line)
            kept.append(line)
    if skipping:
        raise SystemExit(f"GATE PROBE FAIL {source} has a property without its $error line")
    with open(target, "w") as handle:
        handle.writelines(kept)


def prove_lanes(arguments, row, folder, copy, seconds):
    """The sequencer driving the array and its mutated copy, from reset."""
    for path in [LANE_CHECK] + LANE_SUPPORT:
        if not os.path.isfile(path):
            raise SystemExit(f"GATE PROBE FAIL missing {path}")
    originals = os.path.join(folder, "original")
    os.makedirs(originals, exist_ok=True)
    for name in LANE_ORIGINALS:
        without_assertions(os.path.join(arguments.rtl, name), os.path.join(originals, name))
    without_assertions(os.path.join(copy, "rotation_array.sv"), os.path.join(folder, "mutant.sv"),
                       ["rotation_array"])

    # The check's own file list is replaced by this proof's copies.
    with open(LANE_CHECK) as handle:
        settings = handle.read().split("[files]")[0]
    files = [os.path.abspath(path) for path in LANE_SUPPORT]
    files += [os.path.join(originals, name) for name in LANE_ORIGINALS]
    files += [os.path.join(folder, "mutant.sv")]
    with open(os.path.join(folder, "lane_clock_check.sby"), "w") as handle:
        handle.write(settings + "[files]\n" + "\n".join(files) + "\n")

    log_path = os.path.join(folder, "prove.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "-d", "run", "lane_clock_check.sby"], cwd=folder,
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return {"unit": "rotation_array", "mode": "lanes", "status": 1, "passed": False,
                    "line": f"lane clock check undecided after {seconds} s", "log": log_path}
    with open(log_path, errors="replace") as log:
        lines = [line.strip() for line in log if line.strip()]
    done = next((line[line.index("DONE ("):] for line in reversed(lines) if "DONE (" in line), "")
    passed = status == 0 and done.startswith("DONE (PASS, rc=0)")
    line = "lane clock check PASS" if passed else f"lane clock check {done or 'gave no verdict'}"
    return {"unit": "rotation_array", "mode": "lanes", "status": status, "passed": passed,
            "line": line, "log": log_path}


def prove(arguments, rows, row):
    """Equivalence of the unit with the mutant fixed in it, after a reset."""
    statement = next(item for item in FORMS[arguments.form] if item["text"] == row["text"])
    unit = statement.get("unit", row["file"].removesuffix(".sv"))
    folder = os.path.abspath(os.path.join(arguments.work, f"proof_{row['id']}"))
    copy = os.path.join(folder, "rtl")
    if os.path.isdir(copy):
        for name in os.listdir(copy):
            os.remove(os.path.join(copy, name))
    write_copy(arguments.form, arguments.rtl, copy, row["id"])
    seconds = arguments.proof_seconds or statement.get("seconds", PROOF_SECONDS)
    if statement.get("proof") == "lanes":
        return prove_lanes(arguments, row, folder, copy, seconds)
    with open(arguments.design) as handle:
        names = [os.path.basename(path) for path in json.load(handle)["files"]]
    command = [arguments.prover, "-m", statement.get("proof", "replace"), "-r", "rst_n", "-c", "clk",
               "-n", str(arguments.reset_cycles)]
    for parameter in statement.get("parameters", []):
        command += ["-G", parameter]
    command += [unit, os.path.join(folder, "work")]
    command += [os.path.join(arguments.rtl, name) for name in names] + ["--"]
    command += [os.path.join(copy, name) for name in names]
    environment = dict(os.environ, TOOL_THREADS=str(PROOF_THREADS), EQUIV_SECONDS=str(seconds))
    with open(os.path.join(folder, "prove.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    with open(os.path.join(folder, "prove.log"), errors="replace") as log:
        last = [line.strip() for line in log if line.strip()]
    line = last[-1] if last else ""
    return {"unit": unit, "mode": statement.get("proof", "replace"), "status": status,
            "passed": status == 0 and line == f"EQUIV PASS {unit}", "line": line,
            "log": os.path.join(folder, "prove.log")}


def command_run(arguments):
    with open(arguments.design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    if not runs:
        raise SystemExit("GATE PROBE FAIL design.json lists no bench runs")
    if arguments.plusargs:
        runs = [f"{plusargs} {arguments.plusargs}" for plusargs in runs]
    rows = mutant_table(arguments.form)
    if arguments.only:
        wanted = [int(number) for number in arguments.only.split(",")]
        rows = [row for row in rows if row["id"] in wanted]
    label = f"{arguments.form} form"
    begin = time.time()

    # Unmutated copy from every start
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        failures, judged = run_baseline(pool, arguments.binary, runs, arguments.period_ns,
                                        arguments.work, arguments.seconds)
    print(f"{label}: no mutant, {judged - len(failures)} of {judged} runs pass "
          f"({len(runs)} runs from {len(STARTS)} starts)", flush=True)
    for failure in failures:
        print(f"  {failure['text']}")

    # A run that fails from every start without a mutant can tell no mutant
    # apart, so it is left out and named. One that fails from some starts
    # only fails the probe.
    failing = {failure["run"] for failure in failures}
    left_out = [run for run in runs if run.lstrip("+") in failing and
                sum(failure["run"] == run.lstrip("+") for failure in failures) == len(STARTS)]
    if judged != len(runs) * len(STARTS) or len(left_out) != len(failing) or len(left_out) == len(runs):
        print(f"GATE PROBE FAIL {label}: the copy without a mutant fails")
        return 1
    if left_out:
        print(f"{label}: left out, failing from every start without a mutant: "
              f"{', '.join(run.lstrip('+') for run in left_out)}", flush=True)
    runs = [run for run in runs if run not in left_out]

    # Mutants
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = {pool.submit(run_mutant, arguments.binary, runs, arguments.period_ns, arguments.work,
                               row["id"], bool(row["scope"]), arguments.seconds): row["id"] for row in rows}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # Proofs of the survivors
    # The longest proofs start first.
    survivors = [row for row in rows if results[row["id"]]["verdict"] == "survived"]
    survivors.sort(key=lambda row: -next(item for item in FORMS[arguments.form]
                                         if item["text"] == row["text"]).get("seconds", PROOF_SECONDS))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads // PROOF_THREADS)) as pool:
        proofs = dict(zip([row["id"] for row in survivors],
                          pool.map(lambda row: prove(arguments, rows, row), survivors)))

    # Verdicts
    counts = {"caught": 0, "proved": 0, "failed": 0}
    report = []
    for row in rows:
        result = results[row["id"]]
        place = f"{row['gate']:<21} {describe(row):<42} {row['change']:<11}"
        if result["verdict"] == "caught":
            counts["caught"] += 1
            line = f"caught   {result['run']}, {result['start']}: {result['reason']}"
        elif result["verdict"] == "survived":
            proof = proofs[row["id"]]
            power = POWER_STATES.get((row["file"], row["name"], row["change"]))
            if proof["passed"] and power and proof["mode"] == "lanes":
                counts["proved"] += 1
                line = (f"proved   {result['judged']} runs pass; driven by the focus sequencer from a start "
                        f"held in reset, every edge that the mutated lane takes alone finds no valid word and "
                        f"no start value, the valid markers match and every result taken is common "
                        f"(lane clock check); power: {power}")
            elif proof["passed"] and power:
                counts["proved"] += 1
                claim = "acts at the ports as a start of" if proof["mode"] == "replace" else "matches"
                line = (f"proved   {result['judged']} runs pass; every start of {proof['unit']} with it {claim} "
                        f"the original after {arguments.reset_cycles} cycles of reset ({proof['mode']}); "
                        f"power: {power}")
            else:
                counts["failed"] += 1
                why = proof["line"] if not proof["passed"] or not power else "no power state given"
                if proof["passed"] and not power:
                    why = "proved, but no state in which it costs power is given"
                line = f"SURVIVED {result['judged']} runs pass; proof of {proof['unit']}: {why} ({proof['log']})"
        else:
            counts["failed"] += 1
            line = f"ERROR    {result['run']}, {result['start']}: {result['reason']} ({result['log']})"
        print(f"{row['id']:>3} {place} {line}", flush=True)
        report.append(dict(row, **result, line=line))
    with open(arguments.report, "w") as handle:
        json.dump({"form": arguments.form, "seconds": round(time.time() - begin, 1),
                   "counts": counts, "left_out": [run.lstrip("+") for run in left_out],
                   "mutants": report}, handle, indent=1)
    print(f"{label}: {len(rows)} mutants, {counts['caught']} caught, {counts['proved']} proved "
          f"to change no port and counted apart, {counts['failed']} neither "
          f"({time.time() - begin:.0f} s)")
    return 1 if counts["failed"] else 0


# ============================================================================
# Command line
# ============================================================================


def command_write(arguments):
    rows = write_copy(arguments.form, arguments.rtl, arguments.out, arguments.fixed)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            for row in rows:
                handle.write(f"{row['id']}\t{row['gate']}\t{row['file']}\t{describe(row)}\t{row['change']}\n")


def command_prove(arguments):
    """Proofs of the given mutants alone, without bench runs."""
    wanted = [int(number) for number in arguments.only.split(",")]
    rows = [row for row in mutant_table(arguments.form) if row["id"] in wanted]
    if len(rows) != len(wanted):
        raise SystemExit(f"GATE PROBE FAIL no mutant numbered {arguments.only} in the {arguments.form} form")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads // PROOF_THREADS)) as pool:
        proofs = list(pool.map(lambda row: prove(arguments, rows, row), rows))
    failed = 0
    for row, proof in zip(rows, proofs):
        failed += not proof["passed"]
        print(f"{row['id']:>3} {describe(row)} {row['change']}: {proof['line']} ({proof['log']})", flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write")
    write.add_argument("--form", choices=FORMS, required=True)
    write.add_argument("--rtl", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--fixed", type=int)
    write.add_argument("--table")
    write.set_defaults(handler=command_write)

    run = commands.add_parser("run")
    run.add_argument("--form", choices=FORMS, required=True)
    run.add_argument("--binary", required=True)
    run.add_argument("--design", default="design.json")
    run.add_argument("--period-ns", default="12.5")
    run.add_argument("--work", required=True)
    run.add_argument("--report", required=True)
    run.add_argument("--threads", type=int, default=6)
    run.add_argument("--seconds", type=int, default=120)
    run.add_argument("--rtl", required=True)
    run.add_argument("--prover", default="tools/equiv_reset.sh")
    run.add_argument("--reset-cycles", type=int, default=4)
    run.add_argument("--proof-seconds", type=int)
    run.add_argument("--only")
    run.add_argument("--plusargs", help="added to every bench run")
    run.set_defaults(handler=command_run)

    proofs = commands.add_parser("prove")
    proofs.add_argument("--form", choices=FORMS, required=True)
    proofs.add_argument("--rtl", required=True)
    proofs.add_argument("--work", required=True)
    proofs.add_argument("--only", required=True)
    proofs.add_argument("--threads", type=int, default=1)
    proofs.add_argument("--design", default="design.json")
    proofs.add_argument("--prover", default="tools/equiv_reset.sh")
    proofs.add_argument("--reset-cycles", type=int, default=4)
    proofs.add_argument("--proof-seconds", type=int)
    proofs.set_defaults(handler=command_prove)

    arguments = parser.parse_args()
    sys.exit(arguments.handler(arguments) or 0)


if __name__ == "__main__":
    main()
