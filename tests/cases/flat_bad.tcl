# Second instance without its parasitics: the delivered SPEF is read under the first
# instance's path only
# expect: flat: FAIL func ff parasitics u_cce1
dict unset parasitics u_cce1
