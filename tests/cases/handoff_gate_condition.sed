# A kit view whose clock gates carry another condition on GCLK
s/when : "(ENA) + (!ENA \* SE)";/when : "(ENA) + (SE)";/
