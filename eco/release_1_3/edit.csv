gate,kind,site,inputs,output
id_data_n,INV,id,id_data_old,id_data_n
id_data,NAND,id,id_data_n read_id_n,id_data
drops_01,NAND,status,drops_n0 drops_n1,drops_01
drops_23,NAND,status,drops_n2 drops_n3,drops_23
drops_45,NAND,status,drops_n4 drops_n5,drops_45
drops_67,NAND,status,drops_n6 drops_n7,drops_67
drops_none_low,NOR,status,drops_01 drops_23,drops_none_low
drops_none_high,NOR,status,drops_45 drops_67,drops_none_high
drops_any,NAND,status,drops_none_low drops_none_high,drops_any
status_valid,NOR,status,read_status_n snap_valid_n,status_valid
status_data,AO22,status,status_data_old status_data_old status_valid drops_any,status_data
