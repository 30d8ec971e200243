# DEF and netlist checksums of one stage database, for tools/stage_sums.py.
# SUMS_DATABASE names the database, SUMS_STAGE the stage and SUMS_DIR the scratch folder.
# With SUMS_MOVE set, one placed cell is moved by a site first, as the planted fault of `make repeat-fault`.
source flow/settings.tcl
set threads 1
source flow/load.tcl

foreach name {SUMS_DATABASE SUMS_STAGE SUMS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "stage_sums: $name is not set"
        exit 1
    }
}
set database $::env(SUMS_DATABASE)
set stage $::env(SUMS_STAGE)
set scratch $::env(SUMS_DIR)
if {![file isfile $database]} {
    puts "stage_sums: no database $database"
    exit 1
}
file mkdir $scratch

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "stage_sums: $database has no block"
    exit 1
}

# planted fault
if {[info exists ::env(SUMS_MOVE)]} {
    set step [expr {round($site_width * [$block getDbUnitsPerMicron])}]
    set moved ""
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $step}] $y
            set moved [$inst getName]
            break
        }
    }
    if {$moved eq ""} {
        puts "stage_sums: no placed cell to move in $database"
        exit 1
    }
    puts "stage_sums: moved $moved by $step dbu, one site"
}

# views
set def_file $scratch/$stage.def
set verilog_file $scratch/$stage.v
file delete -force $def_file $verilog_file
write_def $def_file
write_verilog $verilog_file
foreach view {def verilog} file [list $def_file $verilog_file] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "stage_sums: $file was not written"
        exit 1
    }
    puts "sums: $stage $view [lindex [exec md5sum $file] 0]"
}
