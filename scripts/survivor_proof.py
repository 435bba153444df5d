#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutate_rtl  # noqa: E402

CLOCK_GATE_CELL = "sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe", "$dffsr": "$dffsre"}


@dataclass
class Proof:
    top: str
    rtl: list
    formal: list
    parameters: dict = field(default_factory=dict)
    differ: list = field(default_factory=list)
    guards: dict = field(default_factory=dict)
    observe: list = field(default_factory=list)
    free: list = field(default_factory=list)
    lemmas: dict = field(default_factory=dict)
    engine: str = "abc pdr"


# The clusterer's miter holds about 2,200 flip-flops, on which PDR had not
# finished after 600 s even for the unit against itself. Its proofs therefore
# run as k-induction, with lemmas that make them inductive.
CLUSTERER_RTL = ["clusterer.sv", "cluster_divider.sv", "sram_256x48.sv", "clock_gate.sv"]
CLUSTERER_FORMAL = ["vector_pairs_macro.sv", "free_word_sram.sv", "clock_gate_cell.sv"]
INDUCTION = "smtbmc yices"

# differ: registers that may hold other values in the two designs, left out of the
# compared state; guards: for such a register, the net and bit while which it must
# agree; observe: nets compared as outputs; free: nets left as inputs; lemmas: for
# a register, the net and bit while which it must be 0, asserted in both designs
# and proved with the rest
PROOFS = {
    "held_row_reset": Proof(
        top="read_scheduler", rtl=["read_scheduler.sv", "clock_gate.sv"], formal=["clock_gate_cell.sv"], parameters={"W": 3},
        differ=["state.held_row"], guards={"state.held_row": ("held_valid", 0)}),
    "background_reset": Proof(
        top="occlusion_assigner",
        rtl=["occlusion.sv", "sram_256x16.sv", "assigner.sv", "east_queue.sv", "clock_gate.sv"],
        formal=["occlusion_assigner.sv", "depth_map_macro.sv", "free_word_sram.sv", "clock_gate_cell.sv"],
        differ=["state.u_occlusion.g_context[[]3].background"],
        guards={"state.u_occlusion.g_context[[]3].background": ("written", 3)},
        observe=["u_occlusion.u_depth_map.u_macro.access"], free=["u_occlusion.u_depth_map.u_macro.stored"]),
    "depth_map_read": Proof(
        top="occlusion", rtl=["occlusion.sv", "sram_256x16.sv", "clock_gate.sv"],
        formal=["depth_map_macro.sv", "free_word_sram.sv", "clock_gate_cell.sv"],
        differ=["state.read_data", "state.u_depth_map.u_macro.u_word.data_out"],
        guards={"state.read_data": ("tag_valid_2", 0), "state.u_depth_map.u_macro.u_word.data_out": ("tag_valid_1", 0)},
        observe=["u_depth_map.u_macro.access"], free=["u_depth_map.u_macro.stored"]),
    "held_valid_without_reset": Proof(
        top="read_scheduler", rtl=["read_scheduler.sv", "clock_gate.sv"], formal=["clock_gate_cell.sv"], parameters={"W": 3},
        differ=["state.held_valid"], guards={"state.held_valid": ("rst_n", 0)}),
    "entry_rows_without_reset": Proof(
        top="read_scheduler", rtl=["read_scheduler.sv", "clock_gate.sv"], formal=["clock_gate_cell.sv"], parameters={"W": 3},
        differ=["state.g_entry[[]1].rows"]),
    "class_valid_without_reset": Proof(
        top="clusterer", rtl=CLUSTERER_RTL, formal=CLUSTERER_FORMAL,
        differ=["state.class_valid"], guards={"state.class_valid": ("rst_n", 0)},
        observe=["u_vector_pairs.u_macro.access"], free=["u_vector_pairs.u_macro.stored"], engine=INDUCTION),
    "intake_col_take": Proof(
        top="clusterer", rtl=CLUSTERER_RTL, formal=CLUSTERER_FORMAL,
        observe=["u_vector_pairs.u_macro.access"], free=["u_vector_pairs.u_macro.stored"],
        lemmas={"state.intake_col": ("intake_active", 0)}, engine=INDUCTION),
}

# the same changes as the sign-off's mutant check makes them, with the reset
# dropped rather than the register held in reset
PROOFS["held_row_without_reset"] = PROOFS["held_row_reset"]
PROOFS["background_without_reset"] = PROOFS["background_reset"]

# observable changes of the same units, which the same proofs must refute; the
# one in the block contexts goes without the matcher's order of pairs
CONTROLS = {
    "held_valid_reset": PROOFS["held_row_reset"],
    "background_reset_first": replace(
        PROOFS["background_reset"], parameters={"PairsAfterDescriptors": 0},
        differ=["state.u_occlusion.g_context[[]0].background"], guards={}),
    "depth_map_no_read": PROOFS["depth_map_read"],
    "held_valid_kept": PROOFS["held_valid_without_reset"],
    "queue_tail_reset": PROOFS["entry_rows_without_reset"],
    "input_count_reset": PROOFS["class_valid_without_reset"],
    "intake_active_reset": PROOFS["intake_col_take"],
}


# Registers that lose their asynchronous reset as the sign-off's mutants do: the
# flip-flop keeps its clock and data input, so it also loads in reset.
WITHOUT_RESET = {
    "held_row_without_reset": ("held_row", "the read scheduler's held_row has no reset"),
    "background_without_reset": ("u_occlusion.g_context[3].background",
                                 "the background vector of block context 3 has no reset"),
    "held_valid_without_reset": ("held_valid", "the read scheduler's held_valid has no reset"),
    "entry_rows_without_reset": ("g_entry[1].rows", "the block-row count of the read scheduler's strip entry 1 has no reset"),
    "class_valid_without_reset": ("class_valid", "the clusterer's class_valid has no reset"),
}


def describe(name):
    if name in WITHOUT_RESET:
        return WITHOUT_RESET[name][1]
    return (mutate_rtl.CONTROLS[name] if name in mutate_rtl.CONTROLS else mutate_rtl.MUTANTS[name]).description


def drop_reset(design, top, register):
    cells = [cell for name, cell in design["modules"][top]["cells"].items()
             if name.replace("$driver$", "") == register and cell["type"] in ("$aldff", "$adff")]
    if len(cells) != 1:
        raise SystemExit(f"{len(cells)} flip-flops with a reset drive {register} in {top}, expected one")
    cell = cells[0]
    for pin in ("AD", "ALOAD", "ARST"):
        cell["connections"].pop(pin, None)
        cell["port_directions"].pop(pin, None)
    for parameter in ("ALOAD_POLARITY", "ARST_POLARITY", "ARST_VALUE"):
        cell["parameters"].pop(parameter, None)
    cell["type"] = "$dff"


def run(command, log, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode


def elaborate(proof, rtl, formal, out):
    files = [str(rtl / name) for name in proof.rtl] + [str(formal / name) for name in proof.formal]
    parameters = " ".join(f"-G {name}={value}" for name, value in proof.parameters.items())
    script = (f"read_slang {parameters} --top {proof.top} {' '.join(files)}; "
              f"hierarchy -top {proof.top}; proc; "
              f"flatten; opt_clean; write_json {out}.json")
    if run(["yosys", "-q", "-p", script], f"{out}.log") != 0:
        raise SystemExit(f"elaboration failed, see {out}.log")
    return json.loads(Path(f"{out}.json").read_text())


# the RTL's own assertions are left to the testbench; the harness keeps its assumptions
def drop_rtl_checks(module, rtl):
    for name, cell in list(module["cells"].items()):
        source = cell["attributes"].get("src", "").split(":")[0]
        if cell["type"] in ("$check", "$assert", "$cover") and Path(source).name in rtl:
            del module["cells"][name]


def new_bit(module):
    bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    bits += [bit for cell in module["cells"].values() for pin in cell["connections"].values()
             for bit in pin if isinstance(bit, int)]
    module["next_bit"] = max([module.get("next_bit", 0)] + bits) + 1
    return module["next_bit"]


def add_cell(module, name, kind, connections, directions, parameters):
    module["cells"][name] = {"type": kind, "parameters": parameters, "attributes": {},
                             "port_directions": directions, "connections": connections}


# A flip-flop behind the kit's latch clock gate loads at the root clock's edge
# exactly when the gate's enable is high before that edge, so it becomes a
# flip-flop on the root clock with that enable. The scan enable is held low, as
# in the functional mode.
def gates_to_enables(module):
    cells = module["cells"]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == CLOCK_GATE_CELL:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0])
            del cells[name]
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        if "CLK" not in pins or pins["CLK"][0] not in gates:
            continue
        root, enable = gates[pins["CLK"][0]]
        while root in gates:
            root, outer = gates[root]
            both = new_bit(module)
            add_cell(module, f"{name}$outer_gate{both}", "$and", {"A": [enable], "B": [outer], "Y": [both]},
                     {"A": "input", "B": "input", "Y": "output"},
                     {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
            enable = both
        pins["CLK"] = [root]
        if cell["type"] in ENABLED:
            cell["type"] = ENABLED[cell["type"]]
            cell["port_directions"]["EN"] = "input"
            cell["parameters"]["EN_POLARITY"] = 1
            pins["EN"] = [enable]
        elif "EN" in pins:
            own = pins["EN"][0]
            if int(str(cell["parameters"]["EN_POLARITY"]), 2) == 0:
                inverted = new_bit(module)
                add_cell(module, f"{name}$enable_not", "$not", {"A": [own], "Y": [inverted]},
                         {"A": "input", "Y": "output"}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})
                own = inverted
            both = new_bit(module)
            add_cell(module, f"{name}$enable_and", "$and", {"A": [own], "B": [enable], "Y": [both]},
                     {"A": "input", "B": "input", "Y": "output"},
                     {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
            pins["EN"] = [both]
            cell["parameters"]["EN_POLARITY"] = 1
        else:
            raise SystemExit(f"{name}: a {cell['type']} on a gated clock")
    used = {bit for cell in cells.values() for bit in cell["connections"].get("CLK", [])}
    if used & set(gates):
        raise SystemExit("a gated clock still reaches a clock pin")


def state_ports(module):
    ports = {}
    for name, cell in module["cells"].items():
        if "ff" in cell["type"] and "Q" in cell["connections"]:
            ports["state." + name.replace("$driver$", "")] = cell["connections"]["Q"]
    return ports


def net(module, name):
    if name not in module["netnames"]:
        raise SystemExit(f"no net {name} in {module['name']}")
    bits = module["netnames"][name]["bits"]
    if not all(isinstance(bit, int) for bit in bits):
        raise SystemExit(f"net {name} in {module['name']} has constant bits")
    return bits


# every register found in both designs, but those allowed to differ, and the
# observed nets become outputs, so the proof compares the whole state
def prepare(proof, designs):
    modules = []
    for design in designs:
        design["modules"].pop(CLOCK_GATE_CELL, None)
        module = design["modules"][proof.top]
        module["name"] = proof.top
        drop_rtl_checks(module, proof.rtl)
        gates_to_enables(module)
        modules.append(module)
    states = [state_ports(module) for module in modules]
    shared = sorted(set(states[0]) & set(states[1]))
    compared = [name for name in shared if not any(fnmatch.fnmatchcase(name, p) for p in proof.differ)]
    for pattern in proof.differ:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in shared):
            raise SystemExit(f"no register {pattern} in both designs")
    for module, state in zip(modules, states):
        for name in compared:
            module["ports"][name] = {"direction": "output", "bits": state[name]}
        for name in shared:
            for pattern, (guard, bit) in proof.guards.items():
                if fnmatch.fnmatchcase(name, pattern):
                    value = state[name]
                    guarded = [new_bit(module) for _ in value]
                    add_cell(module, f"$guard${name}", "$mux",
                             {"A": ["0"] * len(value), "B": value, "S": [net(module, guard)[bit]], "Y": guarded},
                             {"A": "input", "B": "input", "S": "input", "Y": "output"}, {"WIDTH": len(value)})
                    module["ports"]["guarded." + name[len("state."):]] = {"direction": "output", "bits": guarded}
        for name, (guard, bit) in proof.lemmas.items():
            if name not in state:
                raise SystemExit(f"no register {name} for a lemma")
            zero = new_bit(module)
            add_cell(module, f"$lemma_zero${name}", "$logic_not", {"A": state[name], "Y": [zero]},
                     {"A": "input", "Y": "output"}, {"A_SIGNED": 0, "A_WIDTH": len(state[name]), "Y_WIDTH": 1})
            holds = new_bit(module)
            add_cell(module, f"$lemma_holds${name}", "$or", {"A": [net(module, guard)[bit]], "B": [zero], "Y": [holds]},
                     {"A": "input", "B": "input", "Y": "output"},
                     {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
            add_cell(module, f"$lemma${name}", "$assert", {"A": [holds], "EN": ["1"]},
                     {"A": "input", "EN": "input"}, {})
        for name in proof.observe:
            module["ports"]["observe." + name] = {"direction": "output", "bits": net(module, name)}
        for name in proof.free:
            module["ports"]["free." + name] = {"direction": "input", "bits": net(module, name)}
        module.pop("name")
        module.pop("next_bit", None)
    return len(compared), len(shared) - len(compared)


SBY = """[options]
mode prove
{options}
[engines]
{engine}

[script]
read_json gold.json
rename {top} gold
read_json mutant.json
rename {top} mutant
miter -equiv -flatten -make_assert gold mutant miter
hierarchy -top miter
setundef -zero -init
opt_clean

[files]
gold.json
mutant.json
"""


def main():
    parser = argparse.ArgumentParser(description="Prove that a mutant changes no output of its unit.")
    parser.add_argument("name", choices=sorted(PROOFS) + sorted(CONTROLS))
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--formal", type=Path, default=Path("formal"))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    control = arguments.name in CONTROLS
    proof = CONTROLS[arguments.name] if control else PROOFS[arguments.name]
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    mutant_rtl = arguments.rtl.resolve()
    if arguments.name not in WITHOUT_RESET:
        mutant_rtl = work / "mutant_rtl"
        mutate_rtl.make_copy(arguments.name, arguments.rtl, mutant_rtl)

    designs = [elaborate(proof, arguments.rtl.resolve(), arguments.formal.resolve(), work / "gold"),
               elaborate(proof, mutant_rtl, arguments.formal.resolve(), work / "mutant")]
    if arguments.name in WITHOUT_RESET:
        drop_reset(designs[1], proof.top, WITHOUT_RESET[arguments.name][0])
    compared, left_out = prepare(proof, designs)
    for design, name in zip(designs, ("gold", "mutant")):
        (work / "proof").mkdir(exist_ok=True)
        (work / "proof" / f"{name}.json").write_text(json.dumps(design))
    options = "depth 3\n" if proof.engine == INDUCTION else ""
    (work / "proof" / "miter.sby").write_text(SBY.format(top=proof.top, engine=proof.engine, options=options))

    start = time.monotonic()
    status = run(["timeout", str(arguments.timeout), "sby", "-f", "miter.sby"],
                 work / "proof" / "sby.log", cwd=work / "proof")
    seconds = time.monotonic() - start
    log = (work / "proof" / "sby.log").read_text()
    verdict = re.search(r"DONE \((\w+), rc=", log)
    verdict = verdict.group(1) if verdict else ("TIMEOUT" if status == 124 else "ERROR")
    description = describe(arguments.name)
    trace = re.search(r"failed assertion .* step (\d+)", log)
    if control and verdict == "FAIL":
        print(f"{arguments.name}: refuted as it must be, counterexample of {trace.group(1) if trace else '?'} "
              f"steps ({description}); {seconds:.0f} s")
        return 0
    if not control and verdict == "PASS":
        print(f"{arguments.name}: proved, no output of {proof.top} changes ({description}); "
              f"{compared} registers compared, {left_out} free to differ, {seconds:.0f} s")
        return 0
    print(f"{arguments.name}: {'NOT refuted' if control else 'NOT proved'}, {verdict} after {seconds:.0f} s "
          f"({description}); see {work / 'proof' / 'sby.log'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
