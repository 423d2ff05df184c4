# The end before an event-start group in a cycle of its own, without a sample
s/^    group_start = active && !input_reset && !in_group && head_group && can_issue && !start_blocked;$/    group_start = active \&\& !input_reset \&\& !in_group \&\& head_group \&\& !(head_event \&\& event_running) \&\& can_issue \&\& !start_blocked;/
s/^    close_at_start = group_start && head_event && event_running;$/    close_at_start = active \&\& !input_reset \&\& !in_group \&\& head_event \&\& event_running;/
