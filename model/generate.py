#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
from dataclasses import dataclass

from creq_model import CTRL, LATENCY, LOOP, MU, N_TAPS, TAP_BASE, decide, sine_table
from creq_top import BROADCAST_SINE, CHANNELS, CHANNEL_BASE, CHANNEL_STRIDE, ENGINE_BASE, Top
from lock_engine import CH_CENTRE, CHANNEL_BASE as ENGINE_CHANNEL_BASE, CHANNEL_STRIDE as ENGINE_STRIDE, ENG_CTRL

COMMAND = "python3 model/generate.py"
IDLE_CYCLES = 16
QUALITY_WINDOW = 2000
SER_LIMIT = 1e-3
WORKLOAD_EVM = -35.0


@dataclass
class Link:
    order: int = 5
    adapt: bool = False
    loop: bool = False
    mu: int = 12
    gain: int = 8
    pole: int = 4
    main_tap: int = None
    echoes: tuple = ()
    offset: float = 0.0
    phase: float = 0.0
    snr: float = 60.0
    agc: float = 1.0
    valid: float = 1.0
    random_samples: bool = False
    evm_limit: float = 0.0


@dataclass
class Case:
    name: str
    cycles: int
    links: list
    purpose: str
    seed: int
    window: int = QUALITY_WINDOW


def workload_link(echoes, offset, phase):
    return Link(adapt=True, loop=True, mu=6, gain=11, pole=4, main_tap=2, echoes=echoes,
                offset=offset, phase=phase, snr=42, agc=0.985, evm_limit=WORKLOAD_EVM)


# The workload keeps echoes at -25 dB or below, because stronger ones close the 1024-QAM eye
# too far for decision-directed start-up from a unit tap. Its offsets stay below 1e-6 turns per
# cycle and its gain control 1.5% short of unity, because the input has only 3% headroom above
# the outer level and a clipped outer point is misdecided. The loop gains trade the lag behind
# an offset against the jitter from the detector's outer points, which grows with the gain.
CASES = [
    Case("latency", 400, [Link(valid=0.8, random_samples=True)] * CHANNELS,
         "The unit tap of the walk, phase zero, no adaptation and the loop filter held at zero "
         "make every symbol exactly twice sample 1 of its pair. The valid pattern is random.",
         seed=1),
    Case("orders", 4000, [
        Link(order=1, loop=True, gain=11, offset=1 / 2600, phase=0.3, snr=30),
        Link(order=2, loop=True, gain=14, offset=-1 / 3000, phase=-0.2, snr=32, agc=0.9),
        Link(order=3, loop=True, adapt=True, mu=7, gain=14, main_tap=2,
             echoes=((-24, 60), (-22, -120)), offset=3e-6, snr=38, valid=0.75),
        Link(order=4, loop=True, adapt=True, mu=7, gain=14, main_tap=2,
             echoes=((-27, -45), (-25, 135)), offset=-2e-6, snr=40, valid=0.9),
    ], "Each channel runs another order from 1 to 4. Channels 0 and 1 track a carrier offset "
       "that turns the phase through all four quadrants. Channels 2 and 3 adapt with gaps in "
       "the valid pattern.", seed=2, window=1000),
    Case("workload", 6000, [
        workload_link(((-25, 40), (-27, -110)), -0.6e-6, 0.004),
        workload_link(((-26, 100), (-25, 60)), 0.4e-6, -0.006),
        workload_link(((-27, -30), (-25, 150)), 0.6e-6, 0.008),
        workload_link(((-25, 170), (-28, -20)), -0.3e-6, -0.003),
    ], "Sustained 1024-QAM traffic on all four channels, valid every cycle, with adaptation "
       "and the phase loop running and the engine disabled.", seed=3),
]


# configuration writes
def configuration(case):
    writes = [(ENGINE_BASE + ENG_CTRL, 0)]
    for c, link in enumerate(case.links):
        writes.append((ENGINE_BASE + ENGINE_CHANNEL_BASE + ENGINE_STRIDE * c + CH_CENTRE, 0))
    for c, link in enumerate(case.links):
        base = CHANNEL_BASE + CHANNEL_STRIDE * c
        writes.append((base + MU, link.mu | (link.main_tap or 0) << 8))
        writes.append((base + LOOP, link.pole | link.gain << 8))
        if link.main_tap is not None:
            for k in range(N_TAPS):
                writes.append((base + TAP_BASE + 8 * k, (1 << 20) if k == link.main_tap else 0))
                writes.append((base + TAP_BASE + 8 * k + 4, 0))
        ctrl = 1 | link.adapt << 1 | link.loop << 2 | link.order << 4 | 9 << 8
        writes.append((base + CTRL, ctrl))
    return writes


# stimulus
def code(value):
    return max(-512, min(511, math.floor(value * 512 + 0.5)))


def stimulus(link, cycles, rng):
    valid = [rng.random() < link.valid for _ in range(cycles)]
    count = sum(valid)
    if link.random_samples:
        pairs = [tuple(rng.randrange(-512, 512) for _ in range(4)) for _ in range(count)]
        return valid, pairs, [], 0

    levels = 1 << link.order
    spacing = (1 << (10 - link.order)) / 1024
    symbols = [complex((2 * rng.randrange(levels) - levels + 1) * spacing,
                       (2 * rng.randrange(levels) - levels + 1) * spacing) for _ in range(count)]

    # half-rate stream with the symbol on sample 1 and the midpoint on sample 0
    stream = []
    previous = 0
    for symbol in symbols:
        stream += [(previous + symbol) / 2, symbol]
        previous = symbol
    stream.append(previous / 2)

    # channel, ideal gain control, carrier and noise
    echoes = [0.8 * 10 ** (level / 20) * cmath.exp(1j * math.radians(angle)) for level, angle in link.echoes]
    before, after = (echoes + [0, 0])[:2]
    scale = link.agc / (0.8 + (before + after) / 2)
    power = sum(abs(symbol) ** 2 for symbol in symbols) / count
    sigma = math.sqrt(power / 2 / 10 ** (link.snr / 10))
    cycle_of_pair = [t for t in range(cycles) if valid[t]]
    samples = []
    clipped = 0
    for index in range(2 * count):
        received = 0.8 * stream[index] + before * stream[index + 1]
        if index:
            received += after * stream[index - 1]
        time = cycle_of_pair[index // 2] + (index % 2) / 2
        received *= scale * cmath.exp(1j * (link.phase + 2 * math.pi * link.offset * time))
        received += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        clipped += abs(received.real) > 511.5 / 512 or abs(received.imag) > 511.5 / 512
        samples.append((code(received.real), code(received.imag)))
    pairs = [samples[2 * n] + samples[2 * n + 1] for n in range(count)]
    return valid, pairs, symbols, clipped


# model run
def simulate(case, idle=IDLE_CYCLES):
    top = Top()
    top.walk()
    for address, word in enumerate(sine_table()):
        top.write(BROADCAST_SINE + 4 * address, word)
    writes = configuration(case)
    for address, data in writes:
        top.write(address, data)
    for _ in range(idle):
        top.step([()] * CHANNELS)

    rng = random.Random(case.seed)
    stimuli = [stimulus(link, case.cycles, rng) for link in case.links]
    inputs = [[] for _ in range(CHANNELS)]
    outputs = [[] for _ in range(CHANNELS)]
    quadrants = [set() for _ in range(CHANNELS)]
    pointers = [0] * CHANNELS
    for t in range(case.cycles):
        drive = []
        for c, (valid, pairs, _, _) in enumerate(stimuli):
            if valid[t]:
                pair = pairs[pointers[c]]
                pointers[c] += 1
            else:
                pair = tuple(rng.randrange(-512, 512) for _ in range(4))
            inputs[c].append((int(valid[t]),) + pair)
            drive.append((int(valid[t]),) + pair)
        for c, symbol in enumerate(top.step(drive)):
            if symbol is not None:
                outputs[c].append(symbol)
            quadrants[c].add(top.channels[c].phase >> 30)
    for _ in range(2 * LATENCY):
        for c, symbol in enumerate(top.step([()] * CHANNELS)):
            if symbol is not None:
                outputs[c].append(symbol)
    return writes, inputs, outputs, stimuli, quadrants


# symbol quality
def quality(link, symbols, outputs, window):
    delay = (link.main_tap or 0) // 2
    pairs = list(zip(outputs[delay:], symbols))[-window:]
    errors = 0
    noise = power = 0.0
    for (zi, zq), symbol in pairs:
        decided = complex(decide(zi, link.order)[1], decide(zq, link.order)[1]) / 1024
        errors += abs(decided - symbol) > 1e-9
        noise += abs(complex(zi, zq) / 1024 - symbol) ** 2
        power += abs(symbol) ** 2
    return errors / len(pairs), 10 * math.log10(noise / power)


def check_quality(name, c, link, ser, evm):
    if ser > SER_LIMIT or evm > link.evm_limit:
        raise SystemExit("%s channel %d is not decodable: SER %.4f, EVM %.1f dB" % (name, c, ser, evm))


# files
def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def pack_input(valid, i0, q0, i1, q1):
    word = valid
    for value in (i0, q0, i1, q1):
        word = word << 10 | (value & 0x3FF)
    return "%011x" % word


def write_case(directory, case, writes, inputs, outputs):
    lines = ["%04x%08x" % (address, data & 0xFFFFFFFF) for address, data in writes]
    write_lines(os.path.join(directory, case.name + "_cfg.hex"), lines + ["ffffffffffff"])
    for c in range(CHANNELS):
        write_lines(os.path.join(directory, "%s_ch%d_in.hex" % (case.name, c)),
                    [pack_input(*line) for line in inputs[c]])
        write_lines(os.path.join(directory, "%s_ch%d_out.hex" % (case.name, c)),
                    ["%03x%03x" % (zi & 0xFFF, zq & 0xFFF) for zi, zq in outputs[c]])
    write_lines(os.path.join(directory, case.name + "_len.hex"),
                ["%08x" % case.cycles] + ["%08x" % len(outputs[c]) for c in range(CHANNELS)])


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return lines + [""]


README_HEAD = """\
===================
Test vector cases
===================

These files are generated by the reference model with ``{command}`` from the repository root.
Do not edit them by hand. The generator is deterministic, so a rerun gives the same files.

Timing
======

Traffic cycle t ends with rising edge t of ``clk``. The testbench drives line t of every
``NAME_chC_in.hex`` shortly after edge t-1, so that the input register captures it at edge t.
Cycle 0 of traffic is therefore the cycle whose rising edge at its end captures line 0, and all
four channels start in the same cycle. A pair captured at edge t gives a symbol that the output
register holds from edge t+7, so the testbench samples ``sym_valid``, ``sym_i`` and ``sym_q`` of
that pair at edge t+8. After the last line the inputs are held with ``smp_valid`` at 0 until every
expected symbol has arrived. Samples on lines with valid 0 are random and must be ignored.

Before traffic, every case starts from reset. After core-ready the testbench loads
``sine_table.hex`` through the broadcast window (word a at 0x2400 + 4a), then performs the writes
of ``NAME_cfg.hex`` in order. Traffic may start any number of cycles after the last write, but
no fewer than 4, so that the derotator operand has been read from the table. The expected symbols
do not depend on that gap, because the phase accumulator and the loop filter stay at zero until
the first valid symbol arrives.

Files
=====
"""

FILES = [
    ["``sine_table.hex``", "256 lines of 8 hex digits, quarter-wave word {C, S} for address 0 to 255"],
    ["``NAME_cfg.hex``", "12 hex digits a line, {haddr[15:0], hwdata[31:0]}, ending with ffffffffffff"],
    ["``NAME_chC_in.hex``", "11 hex digits a line, {valid, i0, q0, i1, q1}, one line a traffic cycle"],
    ["``NAME_chC_out.hex``", "6 hex digits a line, {sym_i, sym_q}, every expected valid symbol in order"],
    ["``NAME_len.hex``", "traffic cycles, then the expected symbol count of channels 0 to 3"],
]


def readme(results):
    lines = README_HEAD.format(command=COMMAND).splitlines()
    lines += [""] + table(["file", "contents"], FILES)
    lines += ["Cases", "=====", ""]
    rows = []
    for case in CASES:
        lines += ["``%s`` (%d cycles). %s" % (case.name, case.cycles, case.purpose), ""]
        for c, link in enumerate(case.links):
            echoes = ", ".join("%d dB" % level for level, _ in link.echoes) or "none"
            rows.append([case.name, str(c), str(link.order), str(int(link.adapt)), str(int(link.loop)),
                         str(link.mu), str(link.gain), str(link.pole),
                         "walk" if link.main_tap is None else str(link.main_tap),
                         echoes, "%.2g" % link.offset, "%g" % link.valid])
    lines += ["The unit tap is either left from the walk (tap 0) or written through the tap window",
              "at the index given, and ``MU.MAIN`` is set to it. Echoes are T/2 away from the main",
              "path and given relative to it. The offset is in turns per clock cycle.", ""]
    lines += table(["case", "channel", "ORDER", "ADAPT", "LOOP", "MU.SHIFT", "GAIN", "POLE", "unit tap",
                    "echoes", "offset", "valid"], rows)
    lines += [
        "Symbol quality",
        "==============",
        "",
        "The model's symbols are compared with the transmitted ones over the last 2000 symbols of",
        "each workload channel and the last 1000 of each orders channel. The generator fails when a",
        "symbol error rate exceeds %g or a workload EVM exceeds %g dB." % (SER_LIMIT, WORKLOAD_EVM),
        "Clipped samples are those that the 10-bit input saturated.",
        "",
    ]
    lines += table(["case", "channel", "SER", "EVM (dB)", "clipped samples", "quadrants"], results)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test vectors of the reference model")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args(argv)
    directory = os.path.normpath(arguments.out)
    os.makedirs(directory, exist_ok=True)

    write_lines(os.path.join(directory, "sine_table.hex"), ["%08x" % word for word in sine_table()])
    results = []
    for case in CASES:
        writes, inputs, outputs, stimuli, quadrants = simulate(case)
        for c, link in enumerate(case.links):
            valid, pairs, symbols, clipped = stimuli[c]
            if len(outputs[c]) != sum(valid):
                raise SystemExit("%s channel %d lost symbols" % (case.name, c))
            if link.random_samples:
                expected = [(2 * pair[2], 2 * pair[3]) for pair in pairs]
                if outputs[c] != expected:
                    raise SystemExit("%s channel %d is not twice sample 1" % (case.name, c))
                continue
            ser, evm = quality(link, symbols, outputs[c], case.window)
            print("%-9s channel %d  SER %.4f  EVM %6.1f dB  clipped %d  quadrants %s"
                  % (case.name, c, ser, evm, clipped, "".join(map(str, sorted(quadrants[c])))))
            check_quality(case.name, c, link, ser, evm)
            results.append([case.name, str(c), "%.4f" % ser, "%.1f" % evm, str(clipped),
                            " ".join(map(str, sorted(quadrants[c])))])
        write_case(directory, case, writes, inputs, outputs)
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(readme(results) + "\n")


if __name__ == "__main__":
    main()
