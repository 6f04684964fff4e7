# ----------------------------------------------------------------------------
# cell_classes_r1.csv : placed cells by class, release 1.0
# ----------------------------------------------------------------------------
# Written by scripts/cell_classes.py from the final layouts of pna_slice and pna_core.
# Read by the same script (--before) to set these counts beside a later release's.
class,pna_slice 1.0,pna_core 1.0,All instances 1.0
Logic,10689,13470,56226
Logic rebuilt by timing repair,112,107,555
Flip-flops (scan),3520,3702,17782
Clock gates,45,18,198
Clock tree buffers and inverters,703,672,3484
Repair buffers,2821,2964,14248
Hold buffers,296,698,1882
Tie cells,435,4344,6084
Spare cells,0,0,0
Antenna diodes,0,842,842
Tap cells,0,0,0
Placed cells,18621,26817,101301
Fillers,45510,176611,358651
Decaps,0,0,0
Decap area (um2),0.0,0.0,0.0
Macros and slices,3,8,20
