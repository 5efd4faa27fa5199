delete formal_queue_miter/gate.u_regfile.u_macro
cd formal_queue_miter
connect -set \gate.u_regfile.read_data \gold.u_regfile.read_data
cd ..
chformal -remove formal_queue_miter/a:src=*pse_queue.sv:*
