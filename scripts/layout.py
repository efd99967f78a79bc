"""DEF and LEF reader for area figures"""

import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LEFS = [
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
]
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Cells that hold no logic
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|tap)\w*$")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class LayoutError(Exception):
    pass


def read_macro_sizes(paths=CELL_LEFS):
    """Width and height in um of every macro in the LEF files"""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    if not sizes:
        raise LayoutError("no macro sizes found in the LEF files")
    return sizes


class Layout:
    """Components and rows of a DEF file"""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise LayoutError(f"{path} not found")
        self.units = None
        self.rows = []
        self.components = []
        self._parse()

    def _parse(self):
        in_components = False
        with open(self.path, errors="replace") as handle:
            for line in handle:
                if in_components:
                    if line.startswith("END COMPONENTS"):
                        in_components = False
                        continue
                    match = COMPONENT.match(line)
                    if match:
                        self.components.append((match.group(1).replace("\\", ""), match.group(2)))
                    continue
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("ROW "):
                    self.rows.append(line.split())
                elif line.startswith("COMPONENTS "):
                    in_components = True
        if self.units is None:
            raise LayoutError(f"{self.path} has no UNITS line")
        if not self.rows:
            raise LayoutError(f"{self.path} has no rows")
        if not self.components:
            raise LayoutError(f"{self.path} has no components")

    def core_box(self, sites):
        """Bounding box in um of the placement rows"""
        boxes = []
        for row in self.rows:
            # ROW name site x y orient DO nx BY ny STEP sx sy
            site = row[2]
            if site not in sites:
                raise LayoutError(f"site {site} has no size")
            width, height = sites[site]
            x = int(row[3]) / self.units
            y = int(row[4]) / self.units
            count_x = int(row[7])
            count_y = int(row[9])
            step_x = int(row[11]) / self.units or width
            step_y = int(row[12]) / self.units or height
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_site_sizes(path=CELL_LEFS[0]):
    """Width and height in um of every site"""
    sizes = {}
    name = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "SITE" and not line[0].isspace():
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
        elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    if not sizes:
        raise LayoutError(f"no site sizes found in {path}")
    return sizes
