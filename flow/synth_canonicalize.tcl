# Unpacked arrays come out of the front end as memories. Mapped here, before memory_share can join
# two words into one wider word, each register keeps its array index and bit in its name.
memory_dff
memory_collect
memory_map
opt_clean
