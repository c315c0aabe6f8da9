# Skew bound on the tree builder, which otherwise spends skew on timing. Port budgets count
# from the registers' mean clock arrival, so the bound keeps them close to it.
set ::tree_options {-max_skew 30}
