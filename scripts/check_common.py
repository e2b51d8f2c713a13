# ============================================================================
# check_common.py  Shared parts of the project's own design checks
# ============================================================================

import hashlib
import json
import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Stage databases are read from build/, or from the folder in CHECK_BUILD
BUILD = ROOT / os.environ.get("CHECK_BUILD", "build")
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms/asap7"
LIB_DIR = KIT / "lib/NLDM"

LEVELS = ("tp_top", "tp_slice", "tp_alloc")
PARTITIONS = {"u_slice_0": "tp_slice", "u_slice_1": "tp_slice", "u_slice_2": "tp_slice",
              "u_slice_3": "tp_slice", "u_alloc": "tp_alloc"}
MACROS = ("fakeregfile_128x64", "fakeram_256x64")

# Corners of the timing checks, and of the clock slew check
CORNERS = ("SS", "FF")
ALL_CORNERS = ("SS", "TT", "FF")

# Stages from the last to the first that the checks read
STAGES = ("final", "12_eco", "11_drt", "10_grt", "9_cts", "8_stitch", "7_dpl", "6_gpl")
FLOORPLANNED = STAGES + ("5_taps", "4_scan", "3_pdn", "2_floorplan")
STITCHED = STAGES[:STAGES.index("8_stitch") + 1]
CLOCK_TREE = STAGES[:STAGES.index("9_cts") + 1]


class Tally:
    """Prints one line per item and counts them; a buffered one keeps its lines for merge."""

    def __init__(self, name, buffered=False):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.lines = [] if buffered else None

    def emit(self, line):
        if self.lines is None:
            print(line, flush=True)
        else:
            self.lines.append(line)

    def item(self, ok, text):
        self.emit(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def not_run(self, text):
        self.emit(f"NOT RUN {text}")
        self.failed += 1

    def note(self, text):
        self.emit(f"NOTE {text}")

    def merge(self, other):
        for line in other.lines:
            self.emit(line)
        self.passed += other.passed
        self.failed += other.failed

    def finish(self, empty=None):
        """Exit code: 1 on a failure, or when nothing passed unless the reason is given as empty."""
        if empty and not self.passed and not self.failed:
            print(f"{self.name}: nothing to judge, {empty}", flush=True)
            return 0
        print(f"{self.name}: {self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


def shown(path):
    """A path as seen from the project's root."""
    try:
        return str(Path(path).relative_to(ROOT))
    except ValueError:
        return str(path)


def latest_database(level, build=None, stages=STAGES):
    """The newest stage database of a level with the stamp of a good run, as (stage, path)."""
    folder = Path(build or BUILD) / level
    for stage in stages:
        database = folder / f"{stage}.odb"
        stamp = folder / f"{stage}.odb.sha256"
        if database.is_file() and (stamp.is_file() or (stage == "final" and complete_final(folder))):
            return stage, database
    return None, None


def complete_final(folder):
    """A final database without a stamp counts once its netlist and parasitics were written after it."""
    database = folder / "final.odb"
    outputs = [folder / "final.v", folder / "final.spef"]
    return all(path.is_file() and path.stat().st_mtime >= database.stat().st_mtime for path in outputs)


def parse_databases(entries):
    """LEVEL=PATH pairs from the command line; the stage is the file's name."""
    found = {}
    for entry in entries or []:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit(f"not LEVEL=PATH with a level of {', '.join(LEVELS)}: {entry}")
        found[level] = (Path(path).stem, Path(os.path.abspath(path)))
    return found


def missing_tools(*names):
    return [name for name in names if shutil.which(name) is None]


def run_tool(command, log, timeout, env=None, cwd=ROOT):
    """Runs a tool, keeps its output in log, and returns (exit code, output)."""
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                cwd=cwd, env={**os.environ, **(env or {})})
    except subprocess.TimeoutExpired:
        log.write_text(f"{' '.join(map(str, command))}\ntimed out after {timeout} s\n")
        return None, ""
    output = result.stdout + result.stderr
    log.write_text(" ".join(map(str, command)) + "\n" + output)
    return result.returncode, output


def kit_libraries(corner, seq_folder=None):
    """The kit's Liberty files of every threshold at SS or FF, and the memories' views."""
    files = []
    for vt in ("L", "R", "SL"):
        files += [LIB_DIR / f"asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz"]
        seq = f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"
        files.append(Path(seq_folder) / seq if seq_folder else LIB_DIR / seq)
    files += [LIB_DIR / f"{macro}.lib" for macro in MACROS]
    return files


def open_clock_gate_libraries(folder):
    """Run-time copies of the kit's sequential Liberty with the clock gate's condition removed.

    An ICG whose test enable is held at 1 passes no rising edge in OpenSTA,
    because the condition on its falling arc also disables the default arc.
    Without it the registers behind the gates stay clocked in shift mode.
    """
    folder.mkdir(parents=True, exist_ok=True)
    problems = []
    for corner in ALL_CORNERS:
        for vt in ("L", "R", "SL"):
            name = f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"
            source = LIB_DIR / name
            if not source.is_file():
                problems.append(f"missing {source}")
                continue
            text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                                  source.read_text())
            if count == 0:
                problems.append(f"no clock gate condition in {source}")
            target = folder / name
            if not target.is_file() or target.read_text() != text:
                target.write_text(text)
    return problems


def write_views(level, stage, database, folder, spef=True, timeout=900):
    """Netlist and, on request, parasitics estimated from placement, written by OpenROAD.

    Returns (netlist, spef, problem). The files are kept while they are newer
    than the database.
    """
    netlist = folder / f"{level}.{stage}.v"
    parasitics = folder / f"{level}.{stage}.spef"
    wanted = [netlist] + ([parasitics] if spef else [])
    if all(path.is_file() and path.stat().st_mtime > database.stat().st_mtime for path in wanted):
        return netlist, parasitics if spef else None, None

    tools = missing_tools("openroad")
    if tools:
        return None, None, "missing " + ", ".join(tools)
    for path in wanted:
        path.unlink(missing_ok=True)
    env = {"CHECK_DB": str(database), "CHECK_NETLIST": str(netlist),
           "CHECK_SPEF": str(parasitics) if spef else "", "FLOW_HOME": str(FLOW_HOME)}
    log = folder / f"{level}.{stage}.views.log"
    code, output = run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                             str(ROOT / "scripts/write_views.tcl")], log, timeout, env)
    missing = [path.name for path in wanted if not path.is_file()]
    if code != 0 or missing:
        return None, None, f"openroad exit {code}, {', '.join(missing) or 'no file'} missing, see {shown(log)}"
    return netlist, parasitics if spef else None, None


# ----------------------------------------------------------------------------
# Netlists and parasitics of each level
# ----------------------------------------------------------------------------
# Sign-off's output folders of each level (build/LEVEL/signoff, where make
# signoff writes, and any other build/LEVEL/signoff_TAG run)
SIGNOFF_READ = "build/{level}/signoff*"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_report(level, path):
    """A sign-off report as a dictionary, or the reason it can't serve."""
    if not path.is_file():
        return None, f"no sign-off report {shown(path)}"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{shown(path)} not read: {error}"
    if report.get("name") != level:
        return None, f"{shown(path)} is the report of {report.get('name')}"
    return report, None


def stale_report(level, report, folder):
    """Why a sign-off report is not that of the level's current final database, if it is not."""
    database = f"build/{level}/final.odb"
    recorded = report.get("inputs", {}).get(database)
    if recorded is None:
        return f"the sign-off report in {shown(folder)} names no {database}"
    if not (ROOT / database).is_file() or digest(ROOT / database) != recorded:
        return f"sign-off in {shown(folder)} ran on another {database} than the current one"
    return None


def signoff_report(level, pattern=SIGNOFF_READ):
    """The newest sign-off report of the level's current final database.

    Returns (folder, report, problem); without a current report the problem
    is that of the newest one found.
    """
    paths = sorted(ROOT.glob(pattern.format(level=level) + "/report.json"),
                   key=lambda path: path.stat().st_mtime, reverse=True)
    if not paths:
        return None, None, f"no sign-off report in {pattern.format(level=level)}"
    first = None
    for path in paths:
        report, problem = read_report(level, path)
        problem = problem or stale_report(level, report, path.parent)
        if not problem:
            return path.parent, report, None
        first = first or problem
    return None, None, first


def signoff_views(level, pattern=SIGNOFF_READ):
    """Sign-off's netlist and parasitics of the level's current final database.

    Returns ({"netlist": path, corner: spef}, problem).
    """
    folder, _, problem = signoff_report(level, pattern)
    if problem:
        return None, problem
    files = {"netlist": folder / "layout/final.v"}
    files.update({corner: folder / f"parasitics/{corner}.spef" for corner in ALL_CORNERS})
    missing = [shown(path) for path in files.values() if not path.is_file()]
    if missing:
        return None, f"missing {', '.join(missing)}"
    return files, None


def recorded_digest(record, database):
    """The digest that a stage's record of its inputs gives for a database of its level, or None."""
    for line in record.read_text().splitlines():
        value, _, path = line.partition("  ")
        if Path(path).name == database.name and Path(path).parent.name == database.parent.name:
            return value
    return None


def rerun_notes(level, stage):
    """Earlier stages whose databases differ from those that the stages after them were built from.

    Each stage's stamp records the digest of every input (flow/scripts/stamp.sh),
    so a database rewritten with the same content raises no note.
    """
    folder = BUILD / level
    if stage not in STAGES or not (folder / f"{stage}.odb").is_file():
        return []
    notes = []
    chain = STAGES[STAGES.index(stage):]
    for later, earlier in zip(chain, chain[1:]):
        database = folder / f"{earlier}.odb"
        if not database.is_file():
            continue
        record = folder / f"{later}.odb.inputs"
        if later != stage and not (folder / f"{later}.odb.sha256").is_file():
            notes.append(f"{level}: {later} has no stamp, so the flow is being rerun")
        elif not record.is_file():
            notes.append(f"{level}: {later} has no record of its inputs, so {earlier} is not compared")
        elif recorded_digest(record, database) != digest(database):
            notes.append(f"{level}: {earlier} is not the database that {later} was built from, "
                         "so the flow is being rerun")
    return notes


KINDS = {"signoff": "extracted by sign-off", "flow": "extracted by the flow", "placed": "placed, estimated"}


class LevelSource:
    """Where one level's netlist and parasitics come from."""

    def __init__(self, level, stage, kind, netlist, parasitics, notes, given=False):
        self.given = given
        self.level = level
        self.stage = stage
        self.kind = kind
        self.netlist = netlist
        self.parasitics = parasitics
        self.notes = notes

    @property
    def has_tree(self):
        """A given database named after no stage of the flow is taken to have its tree."""
        return self.stage in CLOCK_TREE or (self.given and self.stage not in FLOORPLANNED + ("1_synth",))

    @property
    def final(self):
        """Final and extracted, or given by name."""
        return self.given or (self.stage == "final" and self.extracted)

    @property
    def extracted(self):
        return self.kind in ("signoff", "flow")

    @property
    def label(self):
        return f"{self.level} {self.stage} ({KINDS[self.kind]})"


def level_source(level, databases, work, pattern=SIGNOFF_READ, spef=True):
    """A level's netlist and parasitics for each corner: sign-off's extraction
    of its final database, else the flow's, else estimated from placement.

    A database given on the command line is always read through views of its
    own. Returns (LevelSource, problem).
    """
    given = level in databases
    stage, database = databases[level] if given else latest_database(level)
    if database is None:
        return None, f"{level} has no database"
    notes = []
    if not given:
        notes += rerun_notes(level, stage)
    if not given and stage == "final":
        files, problem = signoff_views(level, pattern)
        if files:
            return LevelSource(level, stage, "signoff", files["netlist"],
                               {corner: files[corner] for corner in ALL_CORNERS}, notes), None
        notes.append(f"{level}: sign-off's extraction not read, {problem}")
        folder = BUILD / level
        final = [folder / "final.v", folder / "final.spef"]
        if all(path.is_file() for path in final) and \
                min(path.stat().st_mtime for path in final) >= database.stat().st_mtime:
            return LevelSource(level, stage, "flow", final[0],
                               {corner: final[1] for corner in ALL_CORNERS}, notes), None
    netlist, parasitics, problem = write_views(level, stage, database, work / "views", spef=spef)
    if problem:
        return None, f"{level} {stage}: {problem}"
    return LevelSource(level, stage, "placed", netlist,
                       {corner: parasitics for corner in ALL_CORNERS}, notes, given), None


def flat_sources(databases, work, pattern=SIGNOFF_READ, corners=CORNERS):
    """Netlists and parasitics of every level for a flat session.

    Returns (sources, levels, problems). sources maps each corner to
    (netlists, [(instance or "-", spef)]), where every copy of a partition is
    read with its level's parasitics, and levels holds each LevelSource.
    """
    levels = {}
    problems = []
    for level in LEVELS:
        source, problem = level_source(level, databases, work, pattern)
        if problem:
            problems.append(problem)
        else:
            levels[level] = source
    if problems:
        return None, levels, problems
    sources = {}
    for corner in corners:
        netlists = [levels[level].netlist for level in LEVELS[1:]] + [levels["tp_top"].netlist]
        parasitics = [("-", levels["tp_top"].parasitics[corner])]
        parasitics += [(instance, levels[level].parasitics[corner]) for instance, level in PARTITIONS.items()]
        sources[corner] = (netlists, parasitics)
    return sources, levels, problems


def describe(levels):
    """A label for the inputs of a session, and whether its clocks propagate."""
    label = ", ".join(source.label for source in levels.values())
    propagate = all(source.has_tree for source in levels.values())
    return label + ("" if propagate else "; ideal clocks, a level has no tree"), propagate


def flat_environment(corner, mode, netlists, parasitics, propagate, work, sdc="constraints/tp_top.sdc"):
    libraries = kit_libraries(corner, work / "liberty")
    return {"CHECK_LIBS": " ".join(map(str, libraries)),
            "CHECK_NETLISTS": " ".join(map(str, netlists)),
            "CHECK_TOP": "tp_top",
            "CHECK_PARASITICS": " ".join(f"{instance} {path}" for instance, path in parasitics),
            "CHECK_MODE": mode,
            "CHECK_PROPAGATE": "1" if propagate else "0",
            "CHECK_SDC": str(sdc),
            "CHECK_PARTITIONS": " ".join(PARTITIONS)}
