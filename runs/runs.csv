run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),record
synthesis 1,ibc_engine,synthesis,+1 (estimate),,,,,11141.9,runs/synthesis.rst
synthesis 1,ibc_top,synthesis,+4 (estimate),,,,,1985.2,runs/synthesis.rst
synthesis 2,ibc_engine,synthesis,+5 (estimate),,,,,11079.3,runs/synthesis.rst
synthesis 2,ibc_top,synthesis,+5 (estimate),,,,,1974.7,runs/synthesis.rst
placement 1,ibc_engine,global placement (checks failed),+29.8,0.0,+3.9,0.099,,11981,runs/engine_placement_checks.rst
placement 2,ibc_engine,global placement (equivalence failed),+19.9,0.0,+3.6,0.099,,11896,runs/engine_placement_checks.rst
placement 3,ibc_engine,global placement (floorplan check and equivalence failed),+6.6,0.0,+2.2,0.099,,11907,runs/engine_placement_checks.rst
placement 4,ibc_engine,global placement (equivalence failed),+5.9,0.0,+0.6,0.099,,12248,runs/engine_placement_checks.rst
synthesis 3 (COARSE_W 16),ibc_engine,synthesis,,,,,,11344.0,runs/synthesis.rst
placement 5,ibc_engine,global placement (keep-out check failed),-144.2,-1070.7,+3.3,,,12273,runs/engine_placement_fixes.rst
placement 6,ibc_engine,detailed placement,-27.9,-159.2,+3.3,0.094,,12276,runs/engine_placement_fixes.rst
placement 7,ibc_engine,detailed placement,+5.0,0.0,+3.1,0.096,,12355,runs/engine_layout.rst
clock tree try 1,ibc_engine,clock tree (bank pins on the nearest tree net),+21.0,0.0,-57.8,,,,runs/engine_layout.rst
clock tree try 2,ibc_engine,clock tree (bank buffers within 50 um),-65.8,,-22.6,,,,runs/engine_layout.rst
clock tree try 3,ibc_engine,clock tree (one bank branch),+17.6,0.0,-24.3,,,,runs/engine_layout.rst
layout 8,ibc_engine,clock tree,+22.3,0.0,+2.5,,,12532,runs/engine_layout.rst
layout 8,ibc_engine,global route,+12.9,0.0,,15,,12565,runs/engine_layout.rst
layout 8,ibc_engine,GDS,+19.1,0.0,+8.8,15,0,12565,runs/engine_layout.rst
layout 8 sign-off timing,ibc_engine,GDS (sign-off slack),+26.1,0.0,+8.3,,0,12565,runs/engine_layout.rst
