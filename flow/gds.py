import os
import re
import sys
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file = globals()["def"]
output = globals()["output"]

lef_files = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]
cell_layouts = [
    f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds",
]

# ROUTED DESIGN
# LEF paths are given in full, since the technology's own are counted from the DEF's folder.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each placed master takes the kit's drawn layout in place of its LEF abstract.
abstracts = {layout.cell(index).name for index in top.called_cells()}
replaced = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in abstracts and cell.name not in replaced:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)
missing = sorted(name for name in abstracts - replaced
                 if not layout.cell(name).is_empty() or layout.cell(name).child_instances())
# Vias of the DEF are cells of their own and have no kit layout.
missing = [name for name in missing if not name.startswith("VIA") and "via" not in name.lower()]
if missing:
    print(f"GDS masters without a layout: {' '.join(missing[:20])}")
    sys.exit(1)

# SEAL RING
# The kit's seal ring cell fills the die; its own edge spacing is taken off the die size.
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
die = top.dbbox()
width = die.width() - 2 * edge
height = die.height() - 2 * edge
seal = layout.add_pcell_variant(library, declaration.id(), {"l": f"{width}u", "w": f"{height}u"})
top.insert(pya.CellInstArray(seal, pya.Trans(pya.Point(int(die.left * 1000), int(die.bottom * 1000)))))

layout.write(output)
print(f"GDS {len(replaced)} masters from the kit's layouts, die {die.width():.1f} x {die.height():.1f} um, seal ring {width:.1f} x {height:.1f} um")
