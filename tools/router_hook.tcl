# laypnr spends clock skew on timing unless -max_skew bounds it
lappend cts_router_options -max_skew $cts_max_skew
