place_macro -macro_name u_blk0 -location {6.48 6.48} -orientation R0
place_macro -macro_name u_blk1 -location {27.0 6.48} -orientation R0
