#!/usr/bin/env python3
"""Writes bad_slice.def and bad_slice.plan.json, a small slice floorplan with known faults.

Faults: both macros in R0 (pins facing the core's edge), the configuration RAM
off the west edge, a row through a keep-out, clk on the north edge, a signal pin
on M6, chain 0 of 401 flops, chain 3 ending on a synchronizer's first stage and
all scan enables on one net.
"""

import json
import os

UNITS = 1000
DIE = (61.344, 187.92)
CORE = (1.08, 1.08, 60.264, 186.84)
HERE = os.path.dirname(os.path.abspath(__file__))


def dbu(value):
    return int(round(value * UNITS))


def main():
    rows = []
    y = CORE[1]
    index = 0
    while y + 0.27 <= CORE[3] + 1e-6:
        # Rows beside the macro column start 2.16 um east of it, but one row runs into the keep-out.
        left = CORE[0] if y < 60.0 or index == 300 else 21.06
        sites = int(round((CORE[2] - left) / 0.054))
        rows.append(f"ROW ROW_{index} asap7sc7p5t {dbu(left)} {dbu(y)} {'N' if index % 2 == 0 else 'FS'} "
                    f"DO {sites} BY 1 STEP 54 0 ;")
        y += 0.27
        index += 1

    components = [
        "- u_config_ram/u_macro fakeram_256x64 + FIXED ( 1620 144816 ) N ;",
        "- u_coef_ram/u_macro fakeram_256x128 + FIXED ( 1080 60768 ) N ;",
    ]
    chains = [[f"chain_0_flop_{i}" for i in range(401)]]
    chains += [[f"chain_{c}_flop_0", f"u_sync_{c}/sync_stage_0"] if c == 3 else [f"chain_{c}_flop_0"]
               for c in range(1, 16)]
    for chain, flops in enumerate(chains):
        for position, name in enumerate(flops):
            x = dbu(25.0 + (position % 60) * 0.54)
            y = dbu(2.16 + chain * 10.8 + (position // 60) * 1.08)
            components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")

    pins, nets = [], []

    def pin(name, layer, x, y, direction="INPUT"):
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"  + PORT\n    + LAYER {layer} ( -12 -42 ) ( 12 42 )\n    + PLACED ( {dbu(x)} {dbu(y)} ) N ;")

    pin("clk", "M5", 30.0, DIE[1])
    pin("smp_sync", "M6", 40.0, DIE[1])
    pin("scan_en", "M5", 31.0, 0.0)
    nets.append("- clk ( PIN clk ) " + " ".join(f"( {f} CLK )" for flops in chains for f in flops) + " ;")
    nets.append("- scan_en ( PIN scan_en ) " + " ".join(f"( {f} SE )" for flops in chains for f in flops) + " ;")
    for chain, flops in enumerate(chains):
        pin(f"scan_in[{chain}]", "M5", 2.0 + chain * 3.5, 0.0)
        pin(f"scan_out[{chain}]", "M5", 3.0 + chain * 3.5, 0.0, "OUTPUT")
        net = f"scan_in[{chain}]"
        driver = f"( PIN scan_in[{chain}] )"
        for flop in flops[:-1]:
            nets.append(f"- {net} {driver} ( {flop} SI ) ;")
            net, driver = f"{flop}_q", f"( {flop} QN )"
        nets.append(f"- {net} {driver} ( {flops[-1]} SI ) ;")
        nets.append(f"- scan_out[{chain}] ( {flops[-1]} QN ) ( PIN scan_out[{chain}] ) ;")

    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dpd_slice ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    text += rows
    text += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    text += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    text += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN", ""]
    with open(os.path.join(HERE, "bad_slice.def"), "w") as handle:
        handle.write("\n".join(text))

    plan = {"dpd_slice": {"die": [0, 0, *DIE], "core": list(CORE), "macro_halo": [2.16, 1.08]}}
    with open(os.path.join(HERE, "bad_slice.plan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)


if __name__ == "__main__":
    main()
