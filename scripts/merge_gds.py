# Stream the routed DEF to GDS with the layouts of the cells, pads, bond pads and SRAMs.
# Run as: klayout -zz -r scripts/merge_gds.py -rd design_def=FILE -rd settings=flow/settings.tcl -rd output=FILE

import sys
from pathlib import Path

import pya

sys.path.insert(0, str(Path(settings).resolve().parent.parent / "scripts"))  # noqa: F821
import flow_settings  # noqa: E402

values = flow_settings.load(settings, core_side=0)  # noqa: F821

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = values["gds_layer_map"]
config.read_lef_with_def = False
config.lef_files = [values["tech_lef"]] + values["lef_files"].split()
config.macro_layout_files = values["gds_files"].split()
# the cells' own layouts take the place of their LEF views
config.macro_resolution_mode = 0
config.produce_fills = True
config.produce_pins = True
config.produce_labels = True

layout = pya.Layout()
layout.read(design_def, options)  # noqa: F821

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge_gds: {len(tops)} top cells, not one: {[cell.name for cell in tops]}")
top = tops[0]

# every instance must have its drawn layout, not an abstract
missing = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(missing[:10])}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"merge_gds: {top.name}, {len(list(top.each_child_cell()))} cells, written to {output}")  # noqa: F821
