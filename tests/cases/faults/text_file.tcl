#===============================================================================
# text_file.tcl  Read and rewrite a built file in place
#===============================================================================
proc read_text {path} {
    set handle [open $path]
    set text   [read $handle]
    close $handle
    return $text
}

# A new file is renamed over the old one, so that a linked original is never
# written.
proc write_text {path text} {
    set handle [open $path.fault w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.fault $path
}

# Replaces the first occurrence of old with new.
proc replace_once {text old new} {
    set start [string first $old $text]
    string replace $text $start [expr {$start + [string length $old] - 1}] $new
}
