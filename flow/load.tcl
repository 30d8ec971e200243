set_thread_count $threads

# libraries by corner
define_corners {*}$analysis_corners
foreach corner $analysis_corners {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $macro_lib
}
