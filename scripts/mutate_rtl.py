#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path


@dataclass
class Change:
    file: str
    pattern: str
    replacement: str
    description: str
    also: tuple = ()


LAST_LINE = (r"^([ \t]*)(prepared_last_line\[layer\]\[frame\][ \t]*=[ \t]*"
             r"row_line\[preparing_slot\][ \t]*\+[ \t]*\{6'd0,[ \t]*reach\};)")
LAYERS = {"foreground": 0, "background": 1}
FRAMES = {"previous": 0, "next": 1}

MUTANTS = {
    "held_row_reset": Change(
        "read_scheduler.sv", r"^[ \t]*held_row[ \t]*<=[ \t]*'0;[ \t]*\n", "",
        "the read scheduler's held_row is never reset"),
    "background_reset": Change(
        "occlusion.sv", r"^([ \t]*)(background[ \t]*<=[ \t]*13'd0;)",
        r"\1if (entry != 3) \2",
        "the background vector of block context 3 is never reset"),
    "depth_map_read": Change(
        "sram_256x16.sv", r"\.A_REN(\s*)\(~write\)", r".A_REN\1(~1'b0)",
        "the depth-order map's read enable stays high during writes"),
    "previous_reach_half": Change(
        "read_scheduler.sv", r"\+(\s*)\$signed\(\{5'd0,\s*fraction_y\[preparing_slot\]\[layer\]\}\)",
        r"+\1$signed({5'd0, fraction_y[preparing_slot][layer] && (frame != 0)})",
        "the vertical half is left out of the previous frame's last line"),
    "previous_reach_short": Change(
        "read_scheduler.sv", r"\+(\s*)6'sd9\b", r"+\1((frame == 0) ? 6'sd8 : 6'sd9)",
        "the previous frame's last line is one line short"),
    "intake_row_bit5": Change(
        "clusterer.sv", r"^([ \t]*)intake_row[ \t]*<=[ \t]*intake_row_next;",
        r"\1intake_row <= {intake_row_next[7:6], 1'b0, intake_row_next[4:0]};",
        "bit 5 of the intake's next block row held at 0"),
    "intake_col_take": Change(
        "clusterer.sv", r"^([ \t]*)(intake_index[ \t]*<=[ \t]*strip_index;)",
        r"\1\2\n\1intake_col[1] <= 1'b0;",
        "bit 1 of the intake's block column cleared when a strip is taken"),
}

# observable changes beside the proved ones, which their proofs must refute
CONTROLS = {
    "held_valid_reset": Change(
        "read_scheduler.sv", r"(if \(!rst_n\) begin[ \t]*\n[ \t]*)held_valid[ \t]*<=[ \t]*1'b0;[ \t]*\n[ \t]*", r"\1",
        "the read scheduler's held_valid is never reset"),
    "background_reset_first": Change(
        "occlusion.sv", r"^([ \t]*)(background[ \t]*<=[ \t]*13'd0;)", r"\1if (entry != 0) \2",
        "the background vector of block context 0 is never reset"),
    "depth_map_no_read": Change(
        "sram_256x16.sv", r"\.A_REN(\s*)\(~write\)", r".A_REN\1(1'b0)",
        "the depth-order map's read enable stays low"),
    "held_valid_kept": Change(
        "read_scheduler.sv", r"(if \(!rst_n\) begin[ \t]*\n[ \t]*)held_valid[ \t]*<=[ \t]*1'b0;[ \t]*\n[ \t]*", r"\1",
        "the read scheduler's held_valid keeps its value through a core reset, from 0 at the start",
        also=((r"^([ \t]*logic[ \t]+held_valid)[ \t]*;", r"\1 = 1'b0;"),)),
    "queue_tail_reset": Change(
        "read_scheduler.sv", r"^[ \t]*queue_tail[ \t]*<=[ \t]*'0;[ \t]*\n", "",
        "the tail of the read scheduler's strip queue is never reset"),
    "intake_active_reset": Change(
        "clusterer.sv", r"(input_count[ \t]*<=[ \t]*2'd0;[ \t]*\n)[ \t]*intake_active[ \t]*<=[ \t]*1'b0;[ \t]*\n", r"\1",
        "the clusterer's intake_active is never reset"),
    "input_count_reset": Change(
        "clusterer.sv", r"^[ \t]*input_count[ \t]*<=[ \t]*2'd0;[ \t]*\n", "",
        "the count of the clusterer's input buffer is never reset"),
}

# the RTL of release 1.5 at the two faults that release 1.6 mends, which the
# block gap and copy reset benches must catch
FAULTS = {
    "stages_wait_for_entries": Change(
        "assigner.sv", r"^([ \t]*stage_advance[ \t]*<=[ \t]*room)[ \t]*;", r"\1 && !take_waiting;",
        "stages 1 to 3, the loop and the push wait for the depth-order entries of the next pair's block"),
    "copy_settle_short": Change(
        "register_port.sv", r"(\.SETTLE_CYCLES[ \t]*\()8(\))", r"\g<1>2\2",
        "the copy receiver trusts its acknowledge synchronizer two cycles after its reset"),
}

# bit 0 of the clamped reach held at 1, in one window of the preparation
for layer_name, layer in LAYERS.items():
    for frame_name, frame in FRAMES.items():
        MUTANTS[f"reach_odd_{layer_name}_{frame_name}"] = Change(
            "read_scheduler.sv", LAST_LINE,
            rf"\1if ((layer == {layer}) && (frame == {frame})) reach[0] = 1'b1;\n\1\2",
            f"bit 0 of the {frame_name} frame's reach held at 1 in the {layer_name} window")


def all_changes():
    return {**MUTANTS, **CONTROLS, **FAULTS}


def make_copy(name, rtl, out):
    change = all_changes()[name]
    out.mkdir(parents=True, exist_ok=True)
    for source in sorted(rtl.glob("*.sv")):
        shutil.copyfile(source, out / source.name)
    target = out / change.file
    text = target.read_text()
    for pattern, replacement in ((change.pattern, change.replacement),) + change.also:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            raise SystemExit(f"{name}: the pattern matches {count} times in {rtl / change.file}, expected once")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with one named change.")
    parser.add_argument("name", nargs="?", choices=sorted(all_changes()))
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--list", action="store_true", help="print the names and changes")
    arguments = parser.parse_args()

    if arguments.list:
        for name, change in all_changes().items():
            print(f"{name}: {change.description} ({change.file})")
        return
    if arguments.name is None or arguments.out is None:
        parser.error("a name and --out are needed")
    make_copy(arguments.name, arguments.rtl, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
