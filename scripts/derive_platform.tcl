#!/usr/bin/env tclsh

set kit [file join $env(FLOW_HOME) platforms asap7]
set removed {V7 M8 V8 M9 V9 Pad}
set removed_gds {75 80 85 90 95}

proc slurp {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_removed {line} {
    global removed
    set found {}
    foreach name $removed {
        if {[regexp "(^|\[^A-Za-z0-9_\])${name}(\$|\[^A-Za-z0-9_\])" $line]} {
            lappend found $name
        }
    }
    return $found
}

# lines that still name a removed layer, comments ignored
proc removed_lines {path} {
    global removed_gds
    set hits {}
    set number 0
    set xml [regexp {\.(lyt|lyp)$} $path]
    foreach line [split [slurp $path] \n] {
        incr number
        if {!$xml} {
            regsub {#.*$} $line {} line
        }
        set names [names_removed $line]
        if {$xml} {
            foreach layer $removed_gds {
                if {[regexp "(^|\[^0-9\])${layer}/\[0-9\]" $line]} {
                    lappend names $layer/*
                }
            }
        }
        if {[llength $names]} {
            lappend hits "$path:$number: [string trim $line]"
        }
    }
    return $hits
}

proc check_files {paths} {
    set hits {}
    foreach path $paths {
        lappend hits {*}[removed_lines $path]
    }
    foreach hit [lrange $hits 0 19] {
        puts stderr "removed layer: $hit"
    }
    if {[llength $hits]} {
        puts stderr "[llength $hits] lines name a removed layer"
        exit 1
    }
}

if {[lindex $argv 0] eq "-check"} {
    check_files [lrange $argv 1 end]
    puts "no removed layer in [llength [lrange $argv 1 end]] files"
    exit 0
}

if {[llength $argv] != 1} {
    puts stderr "usage: derive_platform.tcl OUTPUT_DIR | -check FILE.."
    exit 2
}
set out [lindex $argv 0]
file mkdir $out [file join $out lib]
file delete [file join $out platform.mk] [file join $out platform.tcl]

# technology lef
# Top-level blocks are copied whole or dropped whole. A LAYER of the removed
# set goes, and so does every VIA, VIARULE or rule block whose body names one.
set tech_lef [file join $out asap7_tech_1x_7m.lef]
set text {}
set block {}
set block_end {}
set dropped {}
foreach line [split [string trimright [slurp [file join $kit lef asap7_tech_1x_201209.lef]] \n] \n] {
    if {$block_end eq {}} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO)\s+(\S+)} $line -> kind name]} {
            set block_end $name
        } elseif {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS|SPACING|BEGINEXT)\s*$} $line -> kind]} {
            set name $kind
            set block_end $kind
        } else {
            append text $line \n
            continue
        }
        set block [list $line]
        continue
    }
    lappend block $line
    if {![regexp "^\\s*END\\s+\\m${block_end}\\M" $line]} {
        continue
    }
    set body [regsub -all -line {#.*$} [join $block \n] {}]
    if {$kind eq "LAYER" && $name ni $removed && [llength [names_removed $body]]} {
        puts stderr "technology lef: kept layer $name names [names_removed $body]"
        exit 1
    }
    if {($kind eq "LAYER" && $name in $removed) || [llength [names_removed $body]]} {
        lappend dropped "$kind $name"
    } else {
        append text [join $block \n] \n
    }
    set block_end {}
}
if {$block_end ne {}} {
    puts stderr "technology lef: block $block_end has no END"
    exit 1
}
spill $tech_lef $text
puts "technology lef: dropped [join $dropped {, }]"

# rc and tracks
set rc_tcl [file join $out rc.tcl]
set text {}
foreach line [split [slurp [file join $kit setRC.tcl]] \n] {
    if {[regexp {^\s*set_(layer|wire)_rc} $line] && [llength [names_removed $line]]} {
        continue
    }
    append text $line \n
}
spill $rc_tcl [string trimright $text \n]\n

set tracks_tcl [file join $out tracks.tcl]
set text {}
foreach line [split [slurp [file join $kit openRoad make_tracks.tcl]] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} {
        continue
    }
    append text $line \n
}
spill $tracks_tcl [string trimright $text \n]\n

# klayout layer properties
set lyp [file join $out asap7_7m.lyp]
set text [slurp [file join $kit KLayout asap7.lyp]]
set ranges {}
foreach piece [regexp -all -inline -indices {<properties>.*?</properties>\n?} $text] {
    lassign $piece first last
    set entry [string range $text $first $last]
    regexp {<source>([0-9]+)/} $entry -> layer
    if {[info exists layer] && $layer in $removed_gds} {
        lappend ranges [list $first $last]
    }
    unset -nocomplain layer
}
foreach piece [lreverse $ranges] {
    set text [string replace $text {*}$piece]
}
spill $lyp $text
puts "layer properties: dropped [llength $ranges] entries"

# klayout layer map
set layer_map_file [file join $out asap7_7m.map]
set text [slurp [file join $kit KLayout asap7.lyt]]
if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $text -> entries]} {
    puts stderr "technology file: no lef/def layer map"
    exit 1
}
set pairs {}
foreach entry [split $entries {;}] {
    if {[regexp {'([^ :]+)\s*:\s*([0-9]+)/([0-9]+)'} $entry -> name layer datatype]} {
        lappend pairs $name $layer $datatype
    }
}
set map {}
set kept_entries {}
foreach {name layer datatype} $pairs {
    set base [lindex [split $name .] 0]
    if {$base in $removed} {
        continue
    }
    lappend kept_entries "'$name : $layer/$datatype'"
    switch -glob -- $name {
        *.PIN {append map [format "%-8s %-22s %4d %4d\n" $base PIN,LEFPIN $layer $datatype]}
        *.LABEL {append map [format "%-8s %-22s %4d %4d\n" NAME $base/PIN $layer $datatype]}
        DIEAREA {append map [format "%-8s %-22s %4d %4d\n" DIEAREA ALL $layer $datatype]}
        BOUNDARY - GATE - COMP {}
        default {append map [format "%-8s %-22s %4d %4d\n" $base NET,SPNET,VIA $layer $datatype]}
    }
}
spill $layer_map_file $map

# klayout technology
# Absolute lef paths, because klayout counts relative ones from the def folder.
set lyt [file join $out asap7_7m.lyt]
set cell_lefs [list \
    [file join $kit lef asap7sc7p5t_28_L_1x_220121a.lef] \
    [file join $kit lef asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_lefs [list \
    [file join $kit lef fakeram_256x64.lef] \
    [file join $kit lef fakeregfile_128x64.lef]]
set out_abs [file normalize $out]
regsub {<name>[^<]*</name>} $text {<name>asap7_7m</name>} text
regsub {<description>[^<]*</description>} $text {<description>ASAP7 on seven metal layers (M1 to M7)</description>} text
regsub {<base-path>[^<]*</base-path>} $text "<base-path>$out_abs</base-path>" text
regsub {<original-base-path>[^<]*</original-base-path>\n?\s*} $text {} text
regsub {<layer-properties_file>[^<]*</layer-properties_file>} $text {<layer-properties_file>asap7_7m.lyp</layer-properties_file>} text
regsub {(<lefdef>.*?<layer-map>)layer_map\(.*?\)(</layer-map>)} $text "\\1layer_map([join $kept_entries {;}])\\2" text
regsub {<lef-files>[^<]*</lef-files>} $text "<lef-files>[file join $out_abs [file tail $tech_lef]]</lef-files>" text
set connections {}
foreach line [split $text \n] {
    if {[regexp {^\s*<(connection|symbols)>} $line] && [llength [names_removed $line]]} {
        continue
    }
    lappend connections $line
}
spill $lyt [join $connections \n]\n

# liberty
# The cell libraries go LVT first, because synthesis takes its flops and clock
# buffers from the first Vt it reads, and the macros last.
set lib_dir [file join $kit lib NLDM]
array set libs {}
foreach corner {SS FF} {
    set libs($corner) {}
    foreach vt {LVT SLVT} {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
            if {[llength $found] != 1} {
                puts stderr "liberty: [llength $found] files for $family $vt $corner"
                exit 1
            }
            set source [lindex $found 0]
            if {[string match *.gz $source]} {
                set target [file join $out_abs lib [file rootname [file tail $source]]]
                spill $target [slurp $source]
                lappend libs($corner) $target
            } else {
                lappend libs($corner) $source
            }
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64} {
        lappend libs($corner) [file join $lib_dir $macro.lib]
    }
}

# cells barred from synthesis and repair
# Only DFFHQN* flops have a scan twin (SDFH*) of the same drive, so every other
# flop and latch is barred, DFFHQx4 among them.
set dont_use {}
foreach line [split [slurp [file join $kit config.mk]] \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> cells]} {
        lappend dont_use {*}$cells
    }
}
set sequential [slurp [lindex [lsearch -all -inline $libs(SS) *SEQ_LVT*] 0]]
foreach chunk [lrange [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+} $sequential] 0 end] {
    set start [lindex $chunk 1]
    regexp -start [lindex $chunk 0] {cell\s*\(\s*"?([A-Za-z0-9]+)_ASAP7} $sequential -> cell
    set next [string first "\n  cell" $sequential $start]
    if {$next < 0} {
        set next [string length $sequential]
    }
    set body [string range $sequential $start $next]
    if {[regexp {\m(ff|latch)\s*\(} $body] && ![string match DFFHQN* $cell]
            && ![string match SDF* $cell] && ![string match ICG* $cell]} {
        lappend dont_use ${cell}_ASAP7_75t_*
    }
}
if {"DFFHQx4_ASAP7_75t_*" ni $dont_use} {
    puts stderr "dont use: DFFHQx4 not found among the flops"
    exit 1
}

# file lists for the flow
set gds_files [list \
    [file join $kit gds asap7sc7p5t_28_L_220121a.gds] \
    [file join $kit gds asap7sc7p5t_28_SL_220121a.gds]]
set lists [list \
    TECH_LEF [file join $out_abs [file tail $tech_lef]] \
    SC_LEF $cell_lefs \
    ADDITIONAL_LEFS $macro_lefs \
    SLOW_LIB_FILES $libs(SS) \
    FAST_LIB_FILES $libs(FF) \
    GDS_FILES $gds_files \
    SET_RC_TCL [file join $out_abs [file tail $rc_tcl]] \
    MAKE_TRACKS [file join $out_abs [file tail $tracks_tcl]] \
    KLAYOUT_TECH_FILE [file join $out_abs [file tail $lyt]] \
    GDS_LAYER_MAP [file join $out_abs [file tail $layer_map_file]] \
    KLAYOUT_DRC_FILE [file join $kit drc asap7.lydrc] \
    PLATFORM_TCL [file join $kit liberty_suppressions.tcl] \
    DONT_USE_CELLS $dont_use \
    PLACE_SITE asap7sc7p5t \
    MIN_ROUTING_LAYER M2 \
    MAX_ROUTING_LAYER M7]
set make_text {}
set tcl_text {}
foreach {name value} $lists {
    foreach path $value {
        if {[string match /* $path] && ![file exists $path]} {
            puts stderr "$name: missing $path"
            exit 1
        }
    }
    append make_text "export $name = [join $value { }]\n"
    append tcl_text [list set $name $value] \n
}

# the lists are the make targets, so they are written only after the check passes
check_files [list $tech_lef $rc_tcl $tracks_tcl $lyp $lyt $layer_map_file]
spill [file join $out platform.tcl] $tcl_text
spill [file join $out platform.mk] $make_text
puts "platform written to $out"
