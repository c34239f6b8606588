# =====================================================================
# stream_gds.py   lane GDS from the final DEF and the kit's GDS
# =====================================================================

import klayout.db as db

# Arguments come as KLayout variables: def_file, gds_file, map_file, top,
# lef_files and cell_gds_files (the last two separated by commas).
lef_files = lef_files.split(",")
cell_gds_files = cell_gds_files.split(",")

# ---------------------------------------------------------------------
# Reader settings
# ---------------------------------------------------------------------
# The kit's map puts every wire on datatype 0, pin shapes on datatype 2 and
# pin labels on datatype 25, where its decks look for them.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_layout_files = cell_gds_files
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

# ---------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------
layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"stream_gds: no cell {top} in {def_file}")

# A cell that the GDS files do not define would be left empty in the stream.
missing = sorted({layout.cell(index).name for index in top_cell.called_cells()
                  if layout.cell(index).is_ghost_cell()})
if missing:
    raise RuntimeError(f"stream_gds: no layout for {', '.join(missing)}")

layout.write(gds_file)
print(f"stream_gds: wrote {gds_file} with {len(list(top_cell.each_inst()))} instances")
