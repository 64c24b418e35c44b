#!/usr/bin/env python3
"""Derive stress cases from a generated case by adding pulls, pauses and resets around its first layer."""

import argparse
import shutil
import sys
from pathlib import Path


def split_first_layer(lines):
    start = next(i for i, line in enumerate(lines) if line.split()[:1] == ["start"])
    wait = next(i for i in range(start, len(lines)) if lines[i].split()[:1] == ["wait"])
    end = wait + 1
    while end < len(lines) and lines[end].split()[:1] in (["status"], ["counter"], ["counters"], ["check"]):
        end += 1
    setup = lines[:start]
    taps = [line for line in setup if line.split()[:1] == ["taps"]]
    setup = [line for line in setup if line.split()[:1] != ["taps"]]
    fills = [line for line in setup if line.split()[:1] == ["fill"]]
    memories = [line for line in setup if line.split()[:1] == ["memory"]]
    cycles = int(lines[wait].split()[1], 0)
    results = lines[wait + 1:end]
    return setup, taps, fills, memories, cycles, results


def layer(taps, cycles, results):
    return taps + ["start", "wait %d" % cycles] + results


STRESS = {
    "unplug_layer": "cable pulled and a 3 ms host pause while the layer runs",
    "unplug_command": "cable pulled inside an SDRAM write and inside a register read",
    "core_reset": "core soft reset in mid-layer, an access right after it, then the layer again",
    "sdram_reset": "SDRAM soft reset in mid-layer, then the layer again once SDRAM is ready",
    "init_load": "images cleared, SDRAM soft reset, images written while the controller initializes, "
                 "start right after the last write",
    "board_reset": "board reset in mid-layer inside a host SDRAM write, everything loaded again, then the layer",
    "core_reset_write": "core soft reset in mid-layer with a host SDRAM write queued behind it, then the layer",
    "core_reset_read": "core soft reset in mid-layer with a host SDRAM read queued behind it, then the layer",
    "sdram_reset_write": "SDRAM soft reset in mid-layer with a host SDRAM write queued behind it, then the layer",
    "sdram_reset_read": "SDRAM soft reset in mid-layer with a host SDRAM read queued behind it, whose first burst "
                        "the link clear drops, then the layer",
    "sdram_reset_twice": "a second SDRAM soft reset while the controller initializes, then the layer",
    "unplug_traffic": "cable pulled inside a host SDRAM write while the layer runs, which must finish and match",
    "abort": "abort in mid-layer, then the layer",
    "limiter_clear": "LIMITER lowered and raised again and the counters cleared while the layer runs",
    "busy_start": "a second start while the layer runs, refused with BUSY and done still clear",
    "session_cut": "unknown command byte, session starts inside an SDRAM write and behind a register read, "
                   "then the layer",
}

# an F(2,3) source gets these in place of the kinds above
STRESS_F23 = {
    "abort": "abort in mid-layer, a register read at once, then the layer",
    "core_reset": "core soft reset in mid-layer, a register read at once, then the layer",
    "sdram_reset": "SDRAM soft reset in mid-layer, a register read at once, then the layer once SDRAM is ready",
    "board_reset": "board reset in mid-layer, a session and a register read at once, everything loaded again, "
                   "then the layer",
    "unplug": "cable pulled in mid-layer, a session and a register read at once, then the layer must finish "
              "and match",
}

LINKS = ["input_request_link", "weight_request_link", "output_request_link", "host_request_link",
         "output_write_link", "host_write_link"]

# With --links, each source gets these in place of the kinds above. A stalled
# host link carries every image load and every check of the case.
STRESS_LINKS = dict(
    [("hide_" + link[:-len("_link")], "the head of %s hidden for 1 to 8 cycles at random while it holds words, "
      "from the first image load to the last check" % link) for link in LINKS]
    + [("sdram_reset_full", "output write beats held in their link until the SDRAM soft reset clears it with its "
                            "buffer full, a host SDRAM write right behind the reset, then the layer"),
       ("core_reset_full", "output write beats held in their link until its buffer is full, a core soft reset with "
                           "a host SDRAM write behind it that fills the host write link while the reset waits for "
                           "the held burst, then the layer")])

# With --sweep, each source gets this kind in place of the kinds above.
STRESS_SWEEP = {
    "start_sweep": "the layer, then the layer again with a second start swept in steps of one core cycle across "
                   "its end, refused with BUSY before the end and taken after it",
}

# With host pauses off, the layer of cin6_cout3 ends about 730 idle cycles after the answer to its start. The
# first offset is refused about 50 cycles before the end and the last is taken while the end is inside its check,
# and both are checked as such, so a source whose end falls outside the sweep fails.
SWEEP_FIRST = 680
SWEEP_LAST = 790

# a window starts in one cycle of three in which the link holds a word
HIDE_RATE = 3

# host traffic of the stress cases goes to the top megabyte, which no generated case uses
SCRATCH = "0x3f00000"
MODE_F23 = 1 << 18

# core cycles that the weight request stays held once the cut read's line starts; at release 1.2 the
# read's first burst is dropped in its link for 0 to 14 with either source
READ_CUT_RELEASE = 6

# the USB model's own pause rate, restored after the cut read
HOST_PAUSE_RATE = 48


def derive(kind, setup, taps, fills, memories, cycles, results, sizes=None):
    long_wait = 3 * cycles + 200000
    body = list(setup)
    if kind == "init_load":
        # the start must see every image written before it, though the bridge is not ready
        clears = ["fill %s %d 0" % (line.split()[2], sizes[line.split()[1]]) for line in memories]
        return clears + ["sdram_reset"] + body + layer(taps, long_wait, results)
    if kind == "unplug_layer":
        body += taps + ["start", "idle 300", "unplug 5000", "session", "pause 180000",
                        "wait %d" % long_wait] + results
    elif kind == "unplug_command":
        body += ["unplug 3000 100"] + memories[:1] + ["session", "read 0x004 0"] + memories[:1]
        body += ["unplug 3000 3", "read 0x000 0x41544E31", "session", "read 0x000 0x41544E31"]
        body += layer(taps, long_wait, results)
    elif kind == "busy_start":
        # busy, error and code 0x09 with done clear; the layer's own result replaces them at its end
        body += taps + ["start", "idle 100", "register 0x008 0x1", "read 0x00C 0x00000905 0x0000FF07",
                        "wait %d" % long_wait] + results
    elif kind == "core_reset":
        body += ["start", "idle 400", "core_reset", "read 0x004 0", "until 0x00C 0 0x8 2000", "counters"] + fills
        body += layer(taps, long_wait, results)
    elif kind == "sdram_reset":
        # the layer ends with MEMORY only if a burst was queued at the reset, so its code is not checked
        body += ["start", "idle 100", "sdram_reset", "wait %d" % long_wait, "ready 40000", "counters"] + fills
        body += layer(taps, long_wait, results)
    elif kind == "board_reset":
        # the board reset clears the registers, so the whole setup is written again
        body += ["start", "idle 300", "board_reset 2000 60", "fill %s 2048 0x3c" % SCRATCH, "session",
                 "ready 60000", "counters"] + setup
        body += layer(taps, long_wait, results)
    elif kind in ("core_reset_write", "core_reset_read"):
        # the command runs into the drain and the reset, so it ends with status 1
        body += ["start", "idle 300", "cut core %s %s 64 1" % (kind.split("_")[-1], SCRATCH),
                 "until 0x00C 0 0x8 2000", "counters"] + fills
        body += layer(taps, long_wait, results)
    elif kind == "sdram_reset_write":
        # a burst queued at the reset ends in error, one sent later waits for SDRAM ready
        body += ["start", "idle 100", "cut sdram write %s 64 any" % SCRATCH, "wait %d" % long_wait,
                 "ready 40000", "counters"] + fills
        body += layer(taps, long_wait, results)
    elif kind == "sdram_reset_read":
        # The host read reaches its link 27 core cycles after the CONTROL write is accepted, and an idle
        # controller has the links cleared after 12. One weight burst released just before the write keeps
        # the controller busy past the read's arrival, and the bridge never sees the read's first burst,
        # which the clear drops, so its 32 beats come back as zeros and the second burst returns the fill.
        # Host pauses are off around the write so that it lands at a known distance from the release.
        body += ["fill %s 512 0x5a" % SCRATCH, "start"]
        body += ["hold %s_request_link clear" % name for name in ("input", "weight", "output")]
        body += ["link_wait weight_request_link 1 2000", "pauses 0", "idle 200",
                 "hold weight_request_link %d" % READ_CUT_RELEASE, "hold host_request_link clear",
                 "cut sdram read %s 64 1 32 0x5a" % SCRATCH, "pauses %d" % HOST_PAUSE_RATE,
                 "wait %d" % long_wait, "ready 40000", "counters"] + fills
        body += layer(taps, long_wait, results)
    elif kind == "sdram_reset_twice":
        # the second request lands in the 5,000 core cycles of the power-up wait
        body += ["start", "idle 100", "sdram_reset", "idle 2000", "sdram_reset", "wait %d" % long_wait,
                 "ready 60000", "counters"] + fills
        body += layer(taps, long_wait, results)
    elif kind == "unplug_traffic":
        body += taps + ["start", "idle 300", "unplug 5000 60", "fill %s 2048 0x3c" % SCRATCH, "session",
                        "wait %d" % long_wait] + results
    elif kind == "limiter_clear":
        # the shape counters no longer hold after the clear, the schedule model still gives every counter
        kept = [line for line in results if line.split()[:1] != ["counter"]]
        body += taps + ["start", "limiter 0x30", "register 0x008 0x4", "limiter 0x50", "wait %d" % long_wait] + kept
    elif kind == "abort":
        body += ["start", "idle 200", "abort", "wait %d" % long_wait, "status 0x0b", "counters"] + fills
        body += layer(taps, long_wait, results)
    elif kind == "session_cut":
        body += ["send 0x07", "read 0x000 0x41544E31",
                 "partial_write %s 64 100" % SCRATCH, "session", "read 0x000 0x41544E31",
                 "send 0x02 0x0c 0x00", "session", "read 0x000 0x41544E31"]
        body += layer(taps, long_wait, results)
    return body


def is_f23(setup):
    modes = [int(line.split()[2], 0) for line in setup if line.split()[:2] == ["register", "0x060"]]
    return bool(modes and modes[-1] & MODE_F23)


def derive_f23(kind, setup, taps, fills, memories, cycles, results, sizes=None):
    # every reset comes 100 to 400 cycles after the start, while the DMA channels are busy
    long_wait = 3 * cycles + 200000
    body = list(setup)
    read_id = "read 0x000 0x41544E31"
    if kind == "abort":
        body += ["start", "idle 200", "abort", read_id, "wait %d" % long_wait, "status 0x0b", "counters"] + fills
    elif kind == "core_reset":
        body += ["start", "idle 400", "core_reset", "read 0x004 0", "until 0x00C 0 0x8 2000", "counters"] + fills
    elif kind == "sdram_reset":
        # whether the layer ends with MEMORY depends on the bursts queued at the reset
        body += ["start", "idle 100", "sdram_reset", read_id, "wait %d" % long_wait, "ready 40000", "counters"] + fills
    elif kind == "board_reset":
        # the registers are cleared, so the whole setup is written again
        body += ["start", "idle 300", "board_reset 2000", "session", read_id, "ready 60000", "counters"] + setup
    elif kind == "unplug":
        return body + taps + ["start", "idle 300", "unplug 5000", "session", read_id,
                              "wait %d" % long_wait] + results
    return body + layer(taps, long_wait, results)


def derive_links(kind, setup, taps, fills, memories, cycles, results, sizes=None):
    long_wait = 3 * cycles + 200000
    if kind.startswith("hide_"):
        return ["hide %s_link %d" % (kind[len("hide_"):], HIDE_RATE)] + setup + layer(taps, long_wait, results)

    # the beats pile up behind the output DMA's first burst, which waits for them at the bridge
    body = list(setup) + ["start", "link_wait output_request_link 1 %d" % long_wait]
    if kind == "sdram_reset_full":
        body += ["hold output_write_link clear", "link_wait output_write_link 8 5000",
                 "cut sdram write %s 64 any" % SCRATCH, "link_held output_write_link 8",
                 "wait %d" % long_wait, "ready 40000", "counters"] + fills
    elif kind == "core_reset_full":
        # the core reset waits for the held burst, so the host write reaches its links first
        body += ["hold output_write_link 3000", "link_wait output_write_link 8 2500",
                 "cut core write %s 64 1" % SCRATCH, "link_held output_write_link 8", "link_held host_write_link 8",
                 "until 0x00C 0 0x8 2000", "counters"] + fills
    return body + layer(taps, long_wait, results)


def derive_sweep(kind, setup, taps, fills, memories, cycles, results, sizes=None):
    # the same descriptor every time, so a start that is refused is refused with BUSY
    body = list(setup) + layer(taps, cycles, results) + ["pauses 0"]
    for offset in range(SWEEP_FIRST, SWEEP_LAST + 1):
        body += ["start", "idle %d" % offset, "start"]
        if offset == SWEEP_FIRST:
            body.append("read 0x00C 0x00000905 0x0000FF07")
        elif offset == SWEEP_LAST:
            body.append("read 0x00C 0x00000001 0x0000FF07")
        body += ["settle %d" % (2 * cycles), "status 0x00"]
    checks = [line for line in results if line.split()[:1] == ["check"]]
    return body + ["pauses %d" % HOST_PAUSE_RATE] + checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", nargs="+", help="generated case folders")
    parser.add_argument("--out", required=True)
    parser.add_argument("--links", action="store_true", help="derive the boundary link cases only")
    parser.add_argument("--sweep", action="store_true", help="derive the start sweep only")
    args = parser.parse_args()
    out = Path(args.out)
    for source in map(Path, args.source):
        lines = [line.split("#", 1)[0].strip() for line in (source / "case.txt").read_text().splitlines()]
        lines = [line for line in lines if line]
        parts = split_first_layer(lines)
        f23 = is_f23(parts[0])
        kinds = STRESS_LINKS if args.links else STRESS_SWEEP if args.sweep else STRESS_F23 if f23 else STRESS
        for kind, text in kinds.items():
            folder = out / ("%s_%s" % (source.name, kind))
            if folder.exists():
                shutil.rmtree(folder)
            shutil.copytree(source, folder)
            sizes = {line.split()[1]: 8 * len((source / line.split()[1]).read_text().split())
                     for line in parts[3]}
            derivation = derive_links if args.links else derive_sweep if args.sweep else derive_f23 if f23 else derive
            body = derivation(kind, *parts, sizes=sizes)
            (folder / "case.txt").write_text("# %s, derived from %s\n" % (text, source.name) + "\n".join(body) + "\n")
            print(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
