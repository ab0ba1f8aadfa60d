cell	hold_a	HB3xp67_ASAP7_75t_R	75.00	55.00	-30.00	60.00
cell	pop_hold_a_0	HB3xp67_ASAP7_75t_R	75.00	55.00	500.00	500.00
cell	pop_hold_a_1	HB3xp67_ASAP7_75t_R	75.00	55.00	500.00	500.00
cell	input1	BUFx2_ASAP7_75t_R	20.00	15.00	-30.00	60.00
cell	pop_input1_0	BUFx2_ASAP7_75t_R	20.00	15.00	500.00	500.00
cell	pop_input1_1	BUFx2_ASAP7_75t_R	20.00	15.00	500.00	500.00
cell	hold_b	HB4xp67_ASAP7_75t_R	105.00	70.00	-30.00	60.00
cell	pop_hold_b_0	HB4xp67_ASAP7_75t_R	105.00	70.00	500.00	500.00
cell	pop_hold_b_1	HB4xp67_ASAP7_75t_R	105.00	70.00	500.00	500.00
cell	hold_c	HB3xp67_ASAP7_75t_R	75.00	55.00	-30.00	60.00
cell	pop_hold_c_0	HB3xp67_ASAP7_75t_R	75.00	55.00	500.00	500.00
cell	pop_hold_c_1	HB3xp67_ASAP7_75t_R	75.00	55.00	500.00	500.00
cell	spare_1	HB3xp67_ASAP7_75t_R	75.00	55.00	500.00	500.00
cell	pop_spare_1_0	HB3xp67_ASAP7_75t_R	75.00	55.00	500.00	500.00
cell	pop_spare_1_1	HB3xp67_ASAP7_75t_R	75.00	55.00	500.00	500.00
cell	spare_2	HB4xp67_ASAP7_75t_R	105.00	70.00	500.00	500.00
cell	pop_spare_2_0	HB4xp67_ASAP7_75t_R	105.00	70.00	500.00	500.00
cell	pop_spare_2_1	HB4xp67_ASAP7_75t_R	105.00	70.00	500.00	500.00
cell	spare_3	HB2xp67_ASAP7_75t_R	55.00	40.00	500.00	500.00
cell	pop_spare_3_0	HB2xp67_ASAP7_75t_R	55.00	40.00	500.00	500.00
cell	pop_spare_3_1	HB2xp67_ASAP7_75t_R	55.00	40.00	500.00	500.00
cell	spare_4	HB1xp67_ASAP7_75t_R	35.00	27.00	500.00	500.00
cell	pop_spare_4_0	HB1xp67_ASAP7_75t_R	35.00	27.00	500.00	500.00
cell	pop_spare_4_1	HB1xp67_ASAP7_75t_R	35.00	27.00	500.00	500.00
end	setup	reg/D	-30.00	w_in	hold_c	hold_b	input1	hold_a
