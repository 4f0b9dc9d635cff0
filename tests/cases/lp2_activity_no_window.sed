# the end of the streaming window left out of the tone's log
# expect: no FIGURE stream_to_ns
/^FIGURE stream_to_ns /d
