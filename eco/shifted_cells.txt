eco_cell_81
eco_cell_87
eco_cell_98
eco_cell_105
eco_cell_131
eco_cell_146
