name,figure,value
kleve,cell_area_um2,653919
kleve,core_area_um2,2.59397e+06
kleve,die_area_um2,5.48028e+06
kleve,synth_cells,34819
