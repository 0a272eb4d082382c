#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design.py : design file of the 1.25 GHz grade
# ----------------------------------------------------------------------------
# Run as: grade_design.py RELEASE_1_1_DESIGN_JSON OUT_JSON

import json
import sys

# Grade clocks in ns
DSP_PERIOD = 0.8
CFG_PERIOD = 1.6

# clk_otn may run from 0.6 to 16 times the frequency of clk_dsp. At 16 times
# the reset_ratio run already slows clk_dsp to 16 ns. At 0.6 times, clk_otn
# runs at the grade's clk_dsp period over 0.6.
SLOW_OTN_RUN = "+otn_ns="
SLOW_OTN_PERIOD = round(DSP_PERIOD / 0.6, 4)

source, target = sys.argv[1:3]
with open(source) as stream:
    design = json.load(stream)

periods = {"clk_dsp": DSP_PERIOD, "clk_cfg": CFG_PERIOD}
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]

runs = []
for run in design["bench"]["plusargs"]:
    words = run.split()
    if any(word.startswith(SLOW_OTN_RUN) for word in words):
        words = [word for word in words if not word.startswith(SLOW_OTN_RUN)]
        words.append(f"{SLOW_OTN_RUN}{SLOW_OTN_PERIOD}")
    if not any(word.startswith("+dsp_ns=") for word in words):
        words.append(f"+dsp_ns={DSP_PERIOD}")
    runs.append(" ".join(words))
design["bench"]["plusargs"] = runs

with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
