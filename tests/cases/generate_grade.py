#!/usr/bin/env python3
import argparse
import importlib.util
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
NAME = "tests/cases/generate_grade.py"

# GRADE CLOCKS
DSP_PERIOD_PS = 833.3
OBS_PERIOD_PS = 1667
FAB_PERIOD_PS = 2667
FAB_PLACED_PS = 2500           # three clk_dsp periods
PLACED_RUNS = ("meet", "swaps")
RESET_MINIMUM_NS = 40          # the specification's, for every reset pin

# BENCH CLOCKS
# The testbench's own timing, from which the 1.2 runs were derived: clk_dsp at 888.9 ps, clk_dac at
# 3,555.6 ps for dac_ppm 0, every clock starting 1 ns in with clk_obs 0.37 ns later, and the start-up
# reset released on the first falling clk_dsp edge after 50 ns.
BENCH_DSP_PS = 888.9
BENCH_OBS_PS = 1778
BENCH_DAC_PS = 3555.6
CLOCK_START_PS = 1000.0
OBS_START_PS = 1370.0
STARTUP_RESET_PS = 50000.0


def load_generator(path):
    spec = importlib.util.spec_from_file_location("generate", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# TIMING

def reset_cycles(period_ps):
    return math.ceil(RESET_MINIMUM_NS * 1000.0 / period_ps - 1e-9)


def obs_count_at_zero(dsp_ps, obs_ps):
    """Rising clk_obs edges before the clk_dsp edge of bench cycle 0."""
    half = dsp_ps / 2.0
    release = math.floor((STARTUP_RESET_PS - CLOCK_START_PS) / half) + 1
    if release % 2 == 0:
        release += 1
    cycle_zero = CLOCK_START_PS + (release + 1) * half
    return math.floor((cycle_zero - OBS_START_PS) / obs_ps) + 1


def dac_ppm(offset_ppm):
    """The bench's dac_ppm for clk_dac at four grade clk_dsp periods, offset as in the 1.2 run."""
    locked = BENCH_DAC_PS / (4.0 * DSP_PERIOD_PS)
    return (locked * (1.0 + offset_ppm * 1e-6) - 1.0) * 1e6


def cycle_count(cycles):
    return "%d cycle%s" % (cycles, "" if cycles == 1 else "s")


# GRADE RUNS

def grade_run(generate, reset_length_ns):
    class GradeRun(generate.Run):
        def __init__(self, *arguments, **keywords):
            super().__init__(*arguments, **keywords)
            settings = self.settings
            if settings["obs_period_ps"] != BENCH_OBS_PS or settings["fab_period_ps"] != FAB_PERIOD_PS:
                raise generate.ScenarioError("%s: clk_obs or clk_fab differs from the 1.2 bench" % self.name)
            self.base_ppm = settings["dac_ppm"]
            self.base_phase = settings["dac_phase_ps"]
            settings["dac_ppm"] = "%.3f" % dac_ppm(self.base_ppm)
            settings["dac_phase_ps"] = round(self.base_phase * DSP_PERIOD_PS / BENCH_DSP_PS)
            settings["obs_period_ps"] = OBS_PERIOD_PS
            settings["fab_period_ps"] = FAB_PLACED_PS if self.name in PLACED_RUNS else FAB_PERIOD_PS

        # the generator's estimate, with the grade's clk_dsp period in place of 888.9 ps
        def observation_estimate(self, trigger, delay):
            crossing = 4
            return (generate.OBS_COUNT_AT_ZERO + round((trigger + 2) * DSP_PERIOD_PS / self.settings["obs_period_ps"])
                    + delay + crossing)

        def execute(self, tile, op):
            super().execute(tile, op)
            if op.kind == "RESET":
                op.text = "%d RESET %s %.2f" % (op.cycle, op.args[0], reset_length_ns)

        def write_folder(self, folder):
            super().write_folder(folder)
            with open(os.path.join(folder, "run.txt"), "w") as handle:
                handle.write(generate.HEADER + "\n")
                for line in self.clock_notes():
                    handle.write("# " + line + "\n")
                for key, value in self.settings.items():
                    handle.write("%s %s\n" % (key, value))
            path = os.path.join(folder, "ops.txt")
            with open(path) as handle:
                lines = handle.read().splitlines()
            start = 1 + next(index for index, line in enumerate(lines[1:]) if line.startswith("# CYCLE is"))
            notes = ["# " + line for line in self.reset_notes()]
            with open(path, "w") as handle:
                handle.write("\n".join(lines[:start] + notes + lines[start:]) + "\n")

        def clock_notes(self):
            lines = ["clk_dsp %.1f ps from +period_ns." % DSP_PERIOD_PS]
            if self.base_ppm:
                lines.append("dac_ppm: clk_dac against the bench's 3,555.6 ps, here four clk_dsp periods and %+d ppm"
                             % self.base_ppm)
            else:
                lines.append("dac_ppm: clk_dac against the bench's 3,555.6 ps, here locked to four clk_dsp periods")
            lines.append("dac_phase_ps: the 1.2 run's %d ps scaled to the grade's clk_dsp period" % self.base_phase)
            if self.name in PLACED_RUNS:
                lines.append("clk_fab is three clk_dsp periods here, not 2,667 ps, because this run places AHB-Lite accesses")
                lines.append("in exact clk_dsp cycles and the bench counts three clk_dsp cycles to a clk_fab period when it")
                lines.append("does so. At 2,667 ps, 3.2 periods, such an access lands a cycle early or late.")
            lines.append("obs_pattern counter: obs_valid high in every clk_obs cycle, obs_data counting")
            lines.append("clk_obs edges from the bench start without reset")
            return lines

        def reset_notes(self):
            resets = [index for index, op in enumerate(self.ops) if op.kind == "RESET"]
            if not resets:
                return []
            cycles = generate.RESET_CYCLES
            lines = ["Each RESET holds its pins low for %.2f ns, %d clk_dsp cycles, the fewest that reach the"
                     % (reset_length_ns, cycles),
                     "specification's %d ns. The first access at or after each reset was placed as follows."
                     % RESET_MINIMUM_NS]
            for index in resets:
                reset = self.ops[index]
                end = reset.cycle + cycles
                access = next((op for op in self.ops[index + 1:] if op.kind not in ("RESET", "END")), None)
                if access is None:
                    where = "no access follows it"
                else:
                    offset = access.cycle - end
                    if access.cycle == reset.cycle:
                        place = "in the reset's first cycle"
                    elif offset < 0:
                        place = "%s into the reset" % cycle_count(access.cycle - reset.cycle)
                    elif offset == 0:
                        place = "in the first cycle after the release"
                    else:
                        place = "%s after the release" % cycle_count(offset)
                    where = "%s at %d, %s" % (" ".join(access.text.split()[1:3]), access.cycle, place)
                lines.append("  RESET %s at %d, released at %d: %s" % (reset.args[0], reset.cycle, end, where))
            return lines

    return GradeRun


def prepare(path):
    generate = load_generator(path)

    # The constants that the generator keeps for 1.125 GHz must follow from the bench timing above
    if reset_cycles(BENCH_DSP_PS) != generate.RESET_CYCLES:
        raise SystemExit("generate_grade: %d ns at %.1f ps is not the generator's %d cycles"
                         % (RESET_MINIMUM_NS, BENCH_DSP_PS, generate.RESET_CYCLES))
    if obs_count_at_zero(BENCH_DSP_PS, BENCH_OBS_PS) != generate.OBS_COUNT_AT_ZERO:
        raise SystemExit("generate_grade: the bench timing does not give the generator's OBS_COUNT_AT_ZERO of %d"
                         % generate.OBS_COUNT_AT_ZERO)

    cycles = reset_cycles(DSP_PERIOD_PS)
    generate.RESET_CYCLES = cycles
    generate.DURATION["RESET"] = cycles
    generate.OBS_COUNT_AT_ZERO = obs_count_at_zero(DSP_PERIOD_PS, OBS_PERIOD_PS)
    generate.HEADER = ("# Generated by %s for the 1.2 GHz grade, from the ECO 1 copy of tests/cases/generate.py "
                       "and model/dpd_model.py. Do not edit." % NAME)
    # A RESET starts on a falling clk_dsp edge, so exactly that many rising edges must see its pins low
    length_ns = math.floor(cycles * DSP_PERIOD_PS / 10.0) / 100.0
    if length_ns < RESET_MINIMUM_NS or abs(length_ns * 1000.0 - cycles * DSP_PERIOD_PS) >= DSP_PERIOD_PS / 2.0:
        raise SystemExit("generate_grade: a reset of %.2f ns is not %d clk_dsp cycles of at least %d ns"
                         % (length_ns, cycles, RESET_MINIMUM_NS))
    generate.Run = grade_run(generate, length_ns)
    return generate


def main():
    parser = argparse.ArgumentParser(description="Writes the bench run folders of the 1.2 GHz grade.")
    parser.add_argument("--generator", default=os.path.join(ROOT, "build/eco1/src/tests/cases/generate.py"),
                        help="the patched generator of the ECO 1 copy")
    parser.add_argument("--out", default=os.path.join(HERE, "grade_1g2"), help="folder that receives the run folders")
    parser.add_argument("runs", nargs="*", help="names of the runs to write (all by default)")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.generator):
        raise SystemExit("generate_grade: no generator at %s (make eco-source writes it)" % arguments.generator)

    generate = prepare(arguments.generator)
    written = []
    for build in generate.RUNS:
        run = build()
        if arguments.runs and run.name not in arguments.runs:
            continue
        run.simulate()
        run.write_folder(os.path.join(arguments.out, run.name))
        written.append(run.name)
        print(run.summary())
    missing = set(arguments.runs) - set(written)
    if missing:
        raise SystemExit("generate_grade: no run named %s" % ", ".join(sorted(missing)))
    print("reset %d cycles, clk_obs count %d at bench cycle 0" % (generate.RESET_CYCLES, generate.OBS_COUNT_AT_ZERO))


if __name__ == "__main__":
    sys.exit(main())
