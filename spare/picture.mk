# spare cells of the routed spare slice: the directed pool (spare_flag_*) in
# magenta with a ring, the reserve islands (spare_reserve_*) in yellow, the
# SRAM macros in dark blue with light blue frames, standard cells in grey and
# the free sites of the cell rows in dark grey. Spare cells are drawn grown by
# 0.7 um so that an island shows at this width. The log counts each kind, and
# the picture fails when either kind is missing.
doc/images/pse_slice_spare_pool.png: $(BUILD)/pse_slice_spare/final.def flow/common/spare_picture.py flow/common/layout_picture.py
	$(KLAYOUT) -zz -r flow/common/spare_picture.py -rd def_file=$< -rd file_list=$(<D)/layout_files.txt \
	-rd image=$@ -rd width=1200
