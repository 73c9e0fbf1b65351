# mre_slice partition budgets, in ps
# Each figure is the top's share (outside) of the paths through one group of
# slice pins, counted from the mean clock arrival. The slice keeps the rest of
# the core period. The flat timing check reads the same figures.

switch -- $core_period {
    1000 {
        array set budget {spine 600 link 600 control 600 answers 600 copy_ready 600 copies 600}
    }
    909 {
        array set budget {spine 580 link 585 control 570 answers 600 copy_ready 570 copies 660}
    }
    default {
        error "no partition budgets for a core period of $core_period ps"
    }
}
