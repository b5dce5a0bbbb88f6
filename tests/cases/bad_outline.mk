# Outline of a floorplan that the check must refuse: cells of 14,200 um2 fill the L to 60%
export DIE_AREA = 0 0 325.728 250.560
export CORE_AREA = 0 0 325.728 250.560
export BAM_NOTCH = 195.426 137.700 325.728 250.560
export BAM_CELL_AREA = 14200.0
export BAM_MACRO_AREA = 25982.9
