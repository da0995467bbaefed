# Tree builder options of the layout tool, which spends skew on timing unless -max_skew bounds it
lappend cts_args -max_skew $clock_max_skew
