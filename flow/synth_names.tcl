# Register arrays as one word an element
# The front end reads register arrays as memories, and memory_share joins
# their elements into one wide word, so the flip-flops lose the element index
# of the RTL (p_re_c6[1][6] becomes p_re_c6[0][13]). Mapping the arrays here,
# before synthesis, keeps one register name for each element.
yosys proc -norom
yosys memory_collect
yosys memory_map
yosys opt_clean
