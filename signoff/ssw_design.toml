# Design description of every level built from the frozen RTL
design = "design.json"
