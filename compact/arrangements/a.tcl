# Compact outline, arrangement A: the plan's first arrangement, with the third request-log macro
# facing the centre from E3 above E3's gap, and both retained-key macros in E2
set macro_plan {
    column W1 {{u_rob0 east} gap {u_rob1 east}}
    channel west 15.0
    column W2 {{u_rob2 west u_rob3 east} gap {u_profile0 east} {u_profile1 east}}
    channel centre 22.48
    column E3 {{u_tag_ctx west} {u_log2 west} gap {u_counter0 west} {u_counter1 west}}
    column E2 {{u_retained0 east} gap {u_retained1 east}}
    channel east 15.0
    column E1 {{u_log0 west} gap {u_log1 west}}
}
