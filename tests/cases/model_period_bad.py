#!/usr/bin/env python3
# Deliberate test bug: copies a timing model with the minimum_period of its
# clk pin set to a given figure in ps, as release 3.0's SS model had it
import re
import sys

source, target, period = sys.argv[1:4]
text = open(source).read()
pin = re.search(r'^\s*pin\s*\(\s*"?clk"?\s*\)\s*\{', text, re.M)
if not pin:
    sys.exit(f"{source} has no pin clk")
check = re.compile(r'(timing_type\s*:\s*minimum_period\s*;.*?values\s*\(\s*")[^"]*("\s*\).*?values\s*\(\s*")[^"]*(")', re.S)
match = check.search(text, pin.end())
if not match or text.find("pin(", pin.end(), match.start()) >= 0 or text.find("pin (", pin.end(), match.start()) >= 0:
    sys.exit(f"{source} has no minimum_period on pin clk")
edited = match.group(1) + period + match.group(2) + period + match.group(3)
open(target, "w").write(text[:match.start()] + edited + text[match.end():])
