proc
flatten
opt_clean
memory_collect
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
