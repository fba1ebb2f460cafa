================
Salema-PIMC runs
================

Each run that decided something is listed below, with the stage it reached
and its figures. WNS and TNS are setup slack at SS with 5% OCV and the
specification's uncertainty; before the clock tree they use ideal clocks.
Figures not reached at that stage are marked n/a. A record of each run
stands beside this table.

====  ==================  =======  ==============  =========  ========  ====  ========  ====  =================
Run   Record              Commit   Stage reached   WNS (ps)   TNS (ps)  Hold  Overflow  DRC   Area (um2)
====  ==================  =======  ==============  =========  ========  ====  ========  ====  =================
01    01_first_synthesis  f36e0f1  synthesis, N=4  -240       -187,678  n/a   n/a       n/a   26,037 cells
02    02_first_placement  1d4033a  detailed place  +16.1      0         n/a   n/a       n/a   15,193 cells,
                                                                                              36,130 core
====  ==================  =======  ==============  =========  ========  ====  ========  ====  =================
