# frc_interp GDS stream

import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402

IHP_LABEL_DATATYPE = 25


def fail(message):
    # KLayout exits with 0 on sys.exit with a message, so print it and exit with 1
    print(f"error: {message}")
    sys.exit(1)


def main(def_file, gds_file):
    design = os.environ["DESIGN_NAME"]
    platform = os.environ["FRC_PLATFORM_DIR"]
    folder = os.path.dirname(os.path.abspath(def_file))

    # Write the technology beside the DEF
    # The reader finds the LEFs relative to the DEF's folder; from anywhere
    # else the stream loses its vias with only a warning.
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
            os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + os.environ["ADDITIONAL_LEFS"].split()
    tech = os.path.join(folder, "klayout.lyt")
    generate_klayout_tech(os.path.join(platform, "sg13g2.lyt"), tech, lefs, folder,
                          [os.path.join(platform, "sg13g2.map")], True)
    print(f"wrote {tech}")

    # Merge the cell and SRAM layouts under the routed top
    # The SRAM layout holds empty bit-cell placeholders, allowed by name.
    layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
               os.path.join(os.environ["FRC_SRAM_DIR"], "gds", os.environ["FRC_SRAM"] + ".gds")]
    errors = merge_gds(pya, tech, "", def_file, design, " ".join(layouts), "", gds_file,
                       os.environ["FRC_GDS_ALLOW_EMPTY"])
    if errors:
        fail(f"{errors} errors while merging, see above")

    # Check the stream against the DEF
    layout = pya.Layout()
    layout.read(gds_file)
    top = layout.cell(design)
    if top is None:
        fail(f"{gds_file} has no cell {design}")
    with open(def_file) as handle:
        text = handle.read()
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if pins is None or components is None:
        fail(f"{def_file} has no PINS or COMPONENTS section")
    ports = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins.group(1), re.M))

    labels = set()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).datatype == IHP_LABEL_DATATYPE:
            for shape in top.shapes(layer).each():
                if shape.is_text():
                    labels.add(shape.text_string)
    ports = {port.replace("\\", "") for port in ports}
    unlabelled = sorted(ports - labels)
    instances = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith("VIA_"))
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
    box = top.dbbox()
    print(f"== gds: {instances} instances of {components.group(1)} components, {vias} via cells, "
          f"{len(ports) - len(unlabelled)} of {len(ports)} ports labelled, {box.width():.2f} x {box.height():.2f} um")
    if int(components.group(1)) != instances:
        fail("the GDS and the DEF differ in instance count")
    if not vias:
        fail("the GDS has no vias; the technology did not find the LEFs")
    if unlabelled:
        fail(f"ports without a label: {' '.join(unlabelled[:10])}")


main(in_def, out_gds)  # noqa: F821 (set by klayout -rd)
