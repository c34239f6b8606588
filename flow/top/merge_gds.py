# =====================================================================
# merge_gds.py   top GDS merged with lane, bank and cell layouts
# =====================================================================

import klayout.db as db

# Arguments come as KLayout variables: def_file, gds_file, map_file, top,
# lef_files, cell_gds_files and black_boxes (the last three separated by
# commas).
lef_files = lef_files.split(",")
cell_gds_files = cell_gds_files.split(",")
black_boxes = set(black_boxes.split(",")) if black_boxes else set()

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
    raise RuntimeError(f"merge_gds: no cell {top} in {def_file}")

# A black box has no layout and stays an empty cell. Any other cell that
# the GDS files do not define would be left empty by mistake.
empty = sorted({layout.cell(index).name for index in top_cell.called_cells()
                if layout.cell(index).is_ghost_cell()})
missing = [name for name in empty if name not in black_boxes]
if missing:
    raise RuntimeError(f"merge_gds: no layout for {', '.join(missing)}")

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file} with {len(list(top_cell.each_inst()))} instances, "
      f"black boxes left empty: {', '.join(sorted(black_boxes & set(empty))) or 'none'}")
