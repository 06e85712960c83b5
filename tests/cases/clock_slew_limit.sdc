# A clock-path slew limit far below what any tree of the kit reaches, appended to a level's
# constraints by check-clocks-case, so that the slew check must fail.
set_max_transition -clock_path 10 [all_clocks]
