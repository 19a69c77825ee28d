.. Written by scripts/compare_layers.py (make compare-layers): the layers of
.. the new GDS that differ from the old, with their shape counts. Do not edit.

=================== ========== ========== ==========
layer                      old        new        xor
=================== ========== ========== ==========
Metal2.drawing 10/0    1936562    1936604        466
Via1.drawing 19/0      1357579    1357587         38
Via2.drawing 29/0       750581     750596        192
Metal3.drawing 30/0     751900     751966        270
Via3.drawing 49/0       397833     397846         33
Metal4.drawing 50/0      94255      94289         73
Via4.drawing 66/0       184842     184850         14
Metal5.drawing 67/0      41686      41702         24
=================== ========== ========== ==========
