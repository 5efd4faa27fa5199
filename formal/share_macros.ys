delete formal_slice_miter/gate.*.u_macro
cd formal_slice_miter
connect -set \gate.u_table.u_rate.read_data \gold.u_table.u_rate.read_data
connect -set \gate.u_table.g_column[0].u_regfile.read_data \gold.u_table.g_column[0].u_regfile.read_data
connect -set \gate.u_table.g_column[1].u_regfile.read_data \gold.u_table.g_column[1].u_regfile.read_data
connect -set \gate.u_table.g_column[2].u_regfile.read_data \gold.u_table.g_column[2].u_regfile.read_data
connect -set \gate.u_table.g_column[3].u_regfile.read_data \gold.u_table.g_column[3].u_regfile.read_data
connect -set \gate.u_table.g_column[4].u_regfile.read_data \gold.u_table.g_column[4].u_regfile.read_data
connect -set \gate.u_table.g_column[5].u_regfile.read_data \gold.u_table.g_column[5].u_regfile.read_data
connect -set \gate.u_table.g_column[6].u_regfile.read_data \gold.u_table.g_column[6].u_regfile.read_data
connect -set \gate.u_table.g_column[7].u_regfile.read_data \gold.u_table.g_column[7].u_regfile.read_data
connect -set \gate.u_table.g_column[8].u_regfile.read_data \gold.u_table.g_column[8].u_regfile.read_data
connect -set \gate.u_table.g_column[9].u_regfile.read_data \gold.u_table.g_column[9].u_regfile.read_data
connect -set \gate.u_table.g_column[10].u_regfile.read_data \gold.u_table.g_column[10].u_regfile.read_data
connect -set \gate.u_table.g_column[11].u_regfile.read_data \gold.u_table.g_column[11].u_regfile.read_data
connect -set \gate.u_table.g_column[12].u_regfile.read_data \gold.u_table.g_column[12].u_regfile.read_data
connect -set \gate.u_table.g_column[13].u_regfile.read_data \gold.u_table.g_column[13].u_regfile.read_data
connect -set \gate.u_table.g_column[14].u_regfile.read_data \gold.u_table.g_column[14].u_regfile.read_data
connect -set \gate.u_table.g_column[15].u_regfile.read_data \gold.u_table.g_column[15].u_regfile.read_data
cd ..
