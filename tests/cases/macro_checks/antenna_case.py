# Writes the strict antenna check's over-ratio case with the macro's name on
# its top cell, since the deck is run with olr_core as its top.
# Run as: klayout -zz -r tests/cases/macro_checks/antenna_case.py -rd input=over_ratio.gds -rd output=FILE
#
# expect markers over 220, or of a rule without that allowance: 7
# expect antenna_report: fail

import sys

import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"antenna_case: {len(tops)} top cells in {input}")  # noqa: F821
tops[0].name = "olr_core"
layout.write(output)  # noqa: F821
