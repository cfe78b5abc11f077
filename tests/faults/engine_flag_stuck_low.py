#!/usr/bin/env python3
"""Deliberate test bug: engine 3's saturation flag taken from its spare group's low tie in the final DEF,
so that its flag never rises."""

import re
import sys

path = sys.argv[1]
register = r"g_engine\[3\].u_engine.u_refill.product_saturated$_DFF_P_"
text = open(path).read()
head, nets, tail = re.split(r"(?m)^(?=NETS |END NETS)", text, maxsplit=2)
statements = nets.split(";")
pin = re.compile(r"\(\s*" + re.escape(register) + r"\s+D\s*\)")
found = [i for i, s in enumerate(statements) if pin.search(s)]
if len(found) != 1:
    sys.exit(f"engine_flag_stuck_low: D pin of engine 3's flag found on {len(found)} nets")
driver = re.search(r"\(\s*(spare_g\d+)_\w+\s+Y\s*\)", statements[found[0]])
if driver is None:
    sys.exit("engine_flag_stuck_low: the flag is not driven by a spare")
tie = re.compile(r"^\s*-\s+" + driver.group(1) + r"_tie_lo\s")
ties = [i for i, s in enumerate(statements) if tie.match(s)]
if len(ties) != 1:
    sys.exit(f"engine_flag_stuck_low: tie net of {driver.group(1)} found {len(ties)} times")
statements[found[0]] = pin.sub("", statements[found[0]])
statements[ties[0]] = re.sub(r"(^\s*-\s+\S+)", lambda m: f"{m.group(1)} ( {register} D )", statements[ties[0]], 1)
open(path, "w").write(head + ";".join(statements) + tail)
